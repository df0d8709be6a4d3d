# Global route report

# Release the clock tree's cells
foreach inst $::sxe_clock_cells {
  $inst setPlacementStatus PLACED
}

source $::env(SXE_FLOW_DIR)/report_corners.tcl
report_corners "global route"

# Rename the repair nets apart from instances
source $::env(SXE_FLOW_DIR)/net_names.tcl

# Report clock insertion and the port registers on these parasitics
source /opt/signoff/sdc.tcl
source $::env(SXE_FLOW_DIR)/port_clock.tcl
sxe_insertion_report "global route" clk
sxe_port_clock_report "global route"

# Lift the clock of registers that still end late
# The routed layout follows this stage's reading (run r23: 358.8 ps here,
# 351.4 ps extracted). Late gates are lifted up their padding first, then
# the buffers above registers that are still late, such as spare flops,
# which hang on no gate, in up to two rounds. Each round is routed
# incrementally, since a second full route in one session reads the clock
# later than the first, and is kept unless it makes the latest register
# more than 3 ps later.
set ::sxe_route_incremental 1
set ::sxe_kept_moves {}
set ::sxe_moves {}
set ::sxe_checks {}
set late $::env(SXE_GRT_CLOCK_LATE)
set target $::env(SXE_GRT_CLOCK_TARGET)
set kept 0
global_route -start_incremental
set before [lindex [sxe_insertion clk] 3]
if {$before > $late && [sxe_gate_lifts $late $target]} {
  incr kept [sxe_judge_round "gate lifts" $before "global route" 3]
  sxe_insertion_report "global route after gate lifts" clk
}
# A second round of leaf lifts takes the registers that the first made late
# through the load that it added (run r23's database: spare flop spare_84,
# under the net that took four other spare flops' buffers, 348.9 ps).
for {set round 1} {$round <= 2} {incr round} {
  set before [lindex [sxe_insertion clk] 3]
  if {$before <= $late || ![llength [sxe_late_clock_fix clk $late $target]]} {
    break
  }
  incr kept [sxe_judge_round "leaf buffer lifts" $before "global route" 3]
  sxe_insertion_report "global route after leaf buffer lifts" clk
}
global_route -end_incremental
set ::sxe_route_incremental 0

# Repair timing again, as the stage did, and route the repair's nets
# The lifts change clock nets outside the resizer, and on run r23's
# database the repair stopped with EST-0104 (inconsistent parasitics) after
# a global-routing estimate alone, so every net is estimated from placement
# first and the routed nets then from their routes. Setup is repaired too:
# in run r27's first attempt a hold repair alone after the lifts left setup
# at -29.1 ps against -5.6 ps before them. The buffers that the lifts left
# without a load go last.
estimate_parasitics -placement
estimate_parasitics -global_routing
if {$kept} {
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  sxe_remove_idle_buffers
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners "global route after lifts"
  sxe_insertion_report "global route after lifts" clk
  sxe_port_clock_report "global route after lifts"
}
