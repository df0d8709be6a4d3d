# Timing repair after the clock tree

set block [ord::get_db_block]

# Join the SRAM clock pins to their gated clocks again
foreach {inst_name net_name} $::sxe_sram_clocks {
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}
utl::info FLW 961 "cts: [expr {[llength $::sxe_sram_clocks] / 2}] SRAM clock pins joined to their gated clocks"

# Move each clock's root buffer to its pin
# The tree builder puts the root at the centre of its sinks, so the port's
# outside driver charged about 150 um of wire (52 ps in run r10's trials).
# At the pin the root buffer drives that wire instead.
set dbu [$block getDbUnitsPerMicron]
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

estimate_parasitics -placement
report_corners "cts after repair"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
