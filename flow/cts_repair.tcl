# Timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join the SRAM clock pins to their gated clocks again
foreach {inst_name net_name} $::sxe_sram_clocks {
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}
utl::info FLW 961 "cts: [expr {[llength $::sxe_sram_clocks] / 2}] SRAM clock pins joined to their gated clocks"

# Clear the spacing rule on short clock nets
# The tree builder gives the root net of every tree, gated ones too, the
# double-spacing rule. Behind a clock gate those nets span a few tens of
# microns at most, and forty of them in the field unit's densest spot held
# run r10's detailed route for six passes. The rule stays where a net spans
# 40 um or more, the trunks of clk and ctl_clk among them.
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 40 * [$block getDbUnitsPerMicron]} {
    $net setNonDefaultRule NULL
    incr cleared
  } else {
    incr kept
  }
}
utl::info FLW 964 "cts: spacing rule cleared on $cleared short clock nets, kept on $kept"

# Split leaf clock nets that cross the macro row
# Leaf nets take the signal layers, so a leaf whose sinks lie in two spaces
# of the macro row went round or over a macro on M2 to M4 (309 ps of slew in
# run r10). Each space's sinks get a buffer of their own, which leaves the net
# above them with buffers only, and the router keeps such nets on the clock
# layers, over the macros.
set row_top 0
set row_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match "*u_field_sram*" [$inst getName]]} {
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    lappend row_edges [$box xMax]
  }
}
proc sxe_space {inst} {
  upvar row_top row_top row_edges row_edges
  set box [$inst getBBox]
  if {[$box yMin] >= $row_top} {
    return open
  }
  set space 0
  foreach edge $row_edges {
    if {$edge <= [$box xMin]} {
      incr space
    }
  }
  return $space
}
estimate_parasitics -placement
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks 0
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* [[$inst getMaster] getName]]} {
      incr sinks
    }
    dict lappend groups [sxe_space $inst] $iterm
  }
  if {!$sinks} {
    continue
  }
  set spaces [lsearch -all -inline -not [lsort -unique [concat [dict keys $groups] [sxe_space [$driver getInst]]]] open]
  if {[llength $spaces] < 2} {
    continue
  }
  $net setSigType CLOCK
  dict for {space iterms} $groups {
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    insert_buffer -buffer_cell $::env(SXE_CLOCK_SPLIT_CELL) -load_pins $pins -location [list $x $y] \
      -buffer_name clksplit -net_name clksplit
    [[lindex $iterms 0] getNet] setSigType CLOCK
    incr split_buffers
  }
  incr split_nets

}
utl::info FLW 965 "cts: $split_nets leaf clock nets crossing the macro row split with $split_buffers buffers"

# Buffer registers that lie far from their clock buffer
# The tree builder can hang a few registers on a branch buffer that stands
# far from them: in run r21 ten registers of u_left_in's index sat 61 um
# from the BUFx24 that clocked them, and their clock pins read 81.7 ps of
# slew at TT once routed, against 60 ps. Where the registers' centre lies
# more than SXE_CLOCK_FAR um from the driver, they get a buffer of their
# own at that centre.
set far_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" \
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins [get_pins [$inst getName]/CLK]
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $pins] < 2} {
    continue
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set box [[$driver getInst] getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  if {$distance <= $::env(SXE_CLOCK_FAR)} {
    continue
  }
  insert_buffer -buffer_cell $::env(SXE_CLOCK_SPLIT_CELL) -load_pins $pins -location [list $x $y] \
    -buffer_name clkfar -net_name clkfar
  [[lindex [sta::sta_to_db_pin [lindex $pins 0]] 0] getNet] setSigType CLOCK
  utl::info FLW 967 [format "cts: %d registers of %s lie %.1f um from its driver and get a buffer" \
    [llength $pins] [$net getName] $distance]
  incr far_nets
}
utl::info FLW 967 "cts: $far_nets clock nets with far registers buffered"

# Move each clock's root buffer to its pin
# The tree builder puts the root at the centre of its sinks, so the port's
# outside driver charged about 150 um of wire (52 ps in run r10's trials).
# At the pin the root buffer drives that wire instead.
foreach port_name {clk ctl_clk} {
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set loads [[$port getNet] getITerms]
  if {![llength $loads]} {
    utl::error FLW 962 "$port_name drives no cell"
  }
  foreach load $loads {
    set inst [$load getInst]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$box yMin] - 3 * $dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 963 "cts: [$inst getName] moved beside the $port_name pin"
  }
}
detailed_placement

# Rename the split nets apart from instances
source $::env(SXE_FLOW_DIR)/net_names.tcl

# Close clk insertion and the port registers' window
# The moves come right after the split, which lengthens some of the branches
# that the tree builder padded, and before timing repair. They are judged on
# global-route parasitics: placement estimates put run r17's latest register
# at 340 ps where the routed tree had 394 ps, while global routing read
# 408 ps. The specification caps clk insertion at 350 ps at SS. The clock
# arrival procedures are sign-off's, which the constraints source too.
source $::env(SXE_FLOW_DIR)/port_clock.tcl
set ::clock_tree_built 1
read_sdc $::env(SXE_FUNC_SDC)
set_propagated_clock [all_clocks]
sxe_clock_route
sxe_insertion_report "cts before moves" clk
sxe_port_clock_report "cts before moves"

# Route the moves incrementally from here on
# A second full route in one session reads the clock later than the first:
# in run r26's clock stage the tree read 387.1 ps on the first route and
# 447.8 ps on a third after its gate lifts had been undone, so the rounds
# were judged against a bias of tens of ps.
set ::sxe_route_incremental 1
global_route -start_incremental

# Lift late gates up their padding, then late leaf buffers up their branch
# One round, with thresholds above the cap: on global-route parasitics the
# lifted nets read later than the routed layout does. Run r16's tree read
# 407.8 ps there and 394.4 ps extracted, and run r17's ECO, which made such
# moves on extracted parasitics, took it to 342.1 ps once routed, while a
# fresh global route after the same gate lifts in run r18's trials read a
# few ps later than before them.
set ::sxe_kept_moves {}
set ::sxe_moves {}
set ::sxe_checks {}
set before [lindex [sxe_insertion clk] 3]
sxe_gate_lifts $::env(SXE_CLOCK_LATE) $::env(SXE_CLOCK_TARGET)
sxe_judge_round "gate lifts" $before
sxe_insertion_report "cts after gate lifts" clk
set before [lindex [sxe_insertion clk] 3]
sxe_late_clock_fix clk $::env(SXE_CLOCK_LEAF_LATE) [expr {$::env(SXE_CLOCK_TARGET) + 5}]
sxe_judge_round "leaf buffer lifts" $before

# Lift late port registers
set window [sxe_port_window]
set before [lindex [sxe_insertion clk] 3]
sxe_port_clock_fix slow [expr {$window - $::env(SXE_PORT_CLOCK_MARGIN)}] [expr {$window / 2}]
sxe_judge_round "port register lifts" $before
sxe_remove_idle_buffers
sxe_clock_route
sxe_insertion_report "cts after moves" clk
sxe_port_clock_report "cts after moves"

# Lock the clock tree's cells until the stage ends
# The legalization after timing repair moved them, and the latest register
# of run r18's first attempt came out 18 ps later on a fresh global route.
set clock_cells {}
foreach inst [$block getInsts] {
  set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_cells $inst
  }
}
utl::info FLW 966 "cts: [llength $clock_cells] clock tree cells locked"
detailed_placement

# Delay ctl_clk to the arrival of clk
source $::env(SXE_FLOW_DIR)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

# Read the functional constraints again with the built tree
# SDC_FILE is gone at this stage, and the port budgets must now count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SXE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SXE_FLOW_DIR)/report_corners.tcl
report_corners "cts before repair"

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect

foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# Report insertion on the stage's route, brought up to date for the repair
sxe_clock_route
global_route -end_incremental
set ::sxe_route_incremental 0
sxe_insertion_report "cts after repair" clk
sxe_port_clock_report "cts after repair"
estimate_parasitics -placement
report_corners "cts after repair"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
