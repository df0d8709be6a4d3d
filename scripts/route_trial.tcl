# Global route trial on the clock tree database
#
# Routes the database after the clock tree globally in a scratch session,
# with the platform's layer adjustment of 0.25 and the adjustments in
# SXE_TRIAL_ADJUST ("LAYER VALUE ..."), and counts the register clock pins
# over 60 and 100 ps of slew at the slow corner with global-route
# parasitics. Nothing is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(SXE_FUNC_SDC)
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
foreach {layer adjustment} $::env(SXE_TRIAL_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set over_60 0
set over_100 0
set worst 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "route trial: [get_full_name $pin] has no slew"
  }
  if {$slew > 60.0} {
    incr over_60
  }
  if {$slew > 100.0} {
    incr over_100
  }
  set worst [expr {max($worst, $slew)}]
}
puts [format "route trial: adjustments {%s}: %d register clock pins over 60 ps, %d over 100 ps, worst %.1f ps" \
  $::env(SXE_TRIAL_ADJUST) $over_60 $over_100 $worst]
