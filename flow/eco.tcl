# ECO on the routed database, in two steps
#
# Step "clock" moves clock pins up their branches (clk insertion and the port
# registers' window) and repairs slew, then routes the block again. Step
# "timing" extracts that layout and repairs setup and hold, then routes it
# again. The timing repair waits for the clock step's wires: a SPEF written
# before a clock pin moved has no node for the moved pin, so its wire reads as
# nothing, and run r17's one-step ECO repaired hold against branches that
# came out tens of ps later once routed (hold at FF -4.6 ps with 20 ps of
# margin). read_spef drops the estimates of nets that it does not annotate,
# so the changed nets cannot keep a placement estimate either.

set step $::env(SXE_ECO_STEP)
if {$step ni {clock timing}} {
  error "eco: unknown step '$step'"
}
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "clock"} {
  load_design 5_route.odb 5_route.sdc
} else {
  load_design eco_clock.odb eco_clock.sdc
}
source $::env(SXE_FLOW_DIR)/report_corners.tcl
source $::env(SXE_FLOW_DIR)/port_clock.tcl

# The final stage's preparation: M8 and M9 resistance, and nets renamed apart
# from instances, without which the SPEF read below drops the parasitics of
# 278 split clock nets.
source $::env(SXE_FLOW_DIR)/final_prepare.tcl

set out $::env(SXE_ECO_RESULTS)
file mkdir $out
set block [ord::get_db_block]

# The flow's barred cells stay barred. Without this, run r17's first ECO
# repaired slew with HB1xp67 wire buffers (253 ps on one gating path, setup
# -55.2 ps at SS once routed) and hold with HB4xp67.
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics, read for each corner
proc sxe_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  sxe_read_spef $spef
}
proc sxe_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc sxe_electrical {stage} {
  utl::info FLW 992 "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# The tree as built, with extracted parasitics. The clock arrival procedures
# are sign-off's, which the constraints source too.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set spef $out/eco_${step}_before.spef
sxe_extract $spef
sxe_insertion_report "eco $step before" clk
sxe_port_clock_report "eco $step before"

# Record every cell's master and place, so that only new, resized and moved
# cells are released and rerouted
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair, tracking the changed nets for global routing
global_route -start_incremental

if {$step eq "clock"} {
  # Clock arrival: the clk insertion cap of the specification is 350 ps at SS.
  # Clock gates whose branch ends after 340 ps leave the tree builder's delay
  # buffers, then buffers of registers still after 335 ps are lifted, both
  # aiming at 320 ps. A moved pin's new wire is missing from the parasitics
  # read again after each move, so the figures between the moves are a few
  # ps early; this step measures again after routing, and the timing step
  # repairs on those wires.
  sxe_gate_lift 340 320
  sxe_read_spef $spef
  sxe_late_clock_fix clk 335 320
  sxe_read_spef $spef

  # Port registers whose clock arrives late against the mean: sign-off allows
  # 5% of the period. A register more than the threshold after the mean has its
  # leaf buffer lifted up its branch, aiming at half the window.
  set window [sxe_port_window]
  sxe_port_clock_fix slow [expr {$window - 12}] [expr {$window / 2}]
  sxe_read_spef $spef
  sxe_insertion_report "eco clock lifted" clk
  sxe_port_clock_report "eco clock lifted"
}

# Functional constraints, read once the parasitics are in: the port budgets
# take a reference register near the mean clock arrival, and read before the
# parasitics they took one whose arrival was off by 25 ps, which is why run
# r16's ECO read setup at SS 25 ps worse than sign-off did.
read_sdc $::env(SXE_FUNC_SDC)
report_corners "eco $step before"
sxe_electrical "eco $step before"

# Slew, capacitance and fanout on the extracted wires. Repair after global
# routing judged estimated wires, and 50 data pins of run r16 came out over
# the 320 ps slew limit at SS once routed; the margin leaves room for the
# wires of the new route.
repair_design -slew_margin $::env(SXE_ECO_SLEW_MARGIN) -cap_margin $::env(SXE_ECO_SLEW_MARGIN)
sxe_electrical "eco $step repaired"

# Slew misses that repair_design leaves: in run r17's first ECO, 4 pins of
# 324 ps at SS behind scan flops (SDFHx1, the only scan flop, so no larger
# size) that drive a wire of 25 um or so, and later one behind a NAND2x1
# that repair_design's own wire buffer loads. A buffer beside the driver
# takes all its net's loads.
proc sxe_slew_violators {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set drivers [dict create]
foreach name [sxe_slew_violators] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 993 "eco: slew miss at $name has no single driving pin"
    continue
  }
  dict lappend drivers [get_full_name $driver] $name
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {driver names} $drivers {
  set cell [get_cells -of_objects [get_pins $driver]]
  set net [get_nets -of_objects [get_pins $driver]]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    utl::warn FLW 993 "eco: slew miss at $names is left, on clock net [get_full_name $net]"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  insert_buffer -buffer_cell $::env(SXE_ECO_SLEW_CELL) -load_pins $loads \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name eco_${step}_slew_$index -net_name eco_${step}_slew_net_$index
  incr index
  utl::info FLW 993 "eco: [llength $loads] loads of $driver behind a buffer, for the slew miss at $names"
}
sxe_electrical "eco $step buffered"

if {$step eq "timing"} {
  repair_timing -setup -setup_margin $::env(SXE_ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(SXE_ECO_HOLD_MARGIN) -verbose
}

# Hold the unchanged cells while the new and resized ones are legalized
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove every signal wire and route the block again from its guides
# The routed database keeps each net's global-route guides, and
# detailed_route lays tracks on every guide, wired net or not. With the
# untouched wires left in place it routed the whole block a second time over
# them (1.36 million markers in run r10), so the ECO routes the block again
# from the guides, the changed nets' guides renewed by the incremental global
# route. That costs one detailed route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 991 "eco $step: [llength $changed] new or resized cells, $rerouted nets to route again"
global_route -end_incremental

# Detailed routing with the flow's settings
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_${step}_route_drc.rpt -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Write the database before extracting
# extract_parasitics drops the router's patches from the wires, and run r16's
# ECO layout, written after it, lost them: 21,584 M2 min-area and 20,519 V1
# enclosure markers at sign-off.
if {$step eq "clock"} {
  write_db $out/eco_clock.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $out/eco_clock.sdc
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $out/5_route.odb
  file copy -force $::env(RESULTS_DIR)/eco_clock.sdc $out/5_route.sdc
}

sxe_extract $out/eco_${step}_after.spef
report_corners "eco $step after"
sxe_electrical "eco $step after"
sxe_insertion_report "eco $step after" clk
sxe_port_clock_report "eco $step after"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
puts "eco $step: done"
