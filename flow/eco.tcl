# Timing ECO on the routed database
#
# Reads the routed database of the flow, extracts it, and repairs the setup
# and hold misses that are left at either corner with extracted parasitics.
# Only new and resized cells move; every net whose pins were touched loses
# its wires and is routed again. The result is written as 5_route.odb of the
# ECO variant, from which the flow's own fill, final report and GDS stages
# run. The session prints slack before and after, and the last line is its
# verdict.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(SXE_FLOW_DIR)/report_corners.tcl

set out $::env(SXE_ECO_RESULTS)
file mkdir $out
set block [ord::get_db_block]

# Functional constraints with the built tree, as after the clock tree stage
set ::clock_tree_built 1
read_sdc $::env(SXE_FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, read for each corner
proc sxe_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
sxe_extract $out/eco_before.spef
report_corners "eco before"

# Record every cell's master and place, so that only new, resized and moved
# cells are released and rerouted
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(SXE_ECO_HOLD_MARGIN) -verbose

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

# Every net on a new, resized or moved cell is routed again
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set entry [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  if {$entry ne {} && [lindex $entry 0] eq [[$inst getMaster] getName] && [lindex $entry 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "eco: [llength $changed] new or resized cells, [dict size $nets] nets to route again"
global_route -end_incremental

# Detailed routing with the flow's settings
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

sxe_extract $out/eco_after.spef
report_corners "eco after"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast

write_db $out/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $out/5_route.sdc
puts "eco: done"
