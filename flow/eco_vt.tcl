# Threshold-voltage ECO on the routed database
#
# Cells on the paths that miss setup at the slow corner by less than the
# margin move to a faster threshold voltage of the same cell. The kit's RVT,
# LVT and SLVT cells share their footprint and pin shapes (checked below for
# each swap), so no wire changes and the base's extracted parasitics still
# hold. A swap that takes fast-corner hold under its floor is undone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source /opt/signoff/sdc.tcl
source $::env(SXE_FLOW_DIR)/report_corners.tcl
set out $::env(SXE_ECO_RESULTS)
file mkdir $out

# Time the base on its extracted parasitics
# The functional constraints are read after the parasitics, because the port
# budgets take their reference register from the clock arrivals.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SXE_ECO_BASE_SPEF)
}
read_sdc $::env(SXE_FUNC_SDC)
report_corners "eco vt before"

set db [ord::get_db]
set block [ord::get_db_block]
set margin [expr {$::env(SXE_ECO_VT_MARGIN) * 1e-12}]
set hold_before [sta::worst_slack -min -scene fast]
set hold_floor [expr {min($hold_before, $::env(SXE_ECO_VT_HOLD_FLOOR) * 1e-12)}]

proc sxe_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shape]
}

# Next faster threshold voltage of a cell with the same shape, or nothing
proc sxe_faster {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$master eq "NULL" || [sxe_shape $master] ne [sxe_shape [$inst getMaster]]} {
    return ""
  }
  return $master
}

proc sxe_swap {inst master} {
  replace_cell [$inst getName] [lindex [get_lib_cells */[$master getName]] 0]
}

# Worst setup path at the slow corner, as {slack endpoint instances}; a
# path lists its pins from the endpoint back
proc sxe_worst_path {} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
      set pins [[$end path] pins]
      set insts {}
      foreach pin $pins {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm ne "NULL" && $iterm ne ""} {
          lappend insts [$iterm getInst]
        }
      }
      set worst [list [$end slack] [get_full_name [lindex $pins 0]] [lsort -unique $insts]]
    }
  }
  return $worst
}

proc sxe_pin_setup {name} {
  set ends [find_timing_paths -path_delay max -scenes slow -to [get_pins $name] -group_path_count 1]
  return [[lindex $ends 0] slack]
}

# Swap, endpoint by endpoint, the cell that gains its path the most
set swapped {}
set refused {}
for {set step 0} {$step < 200} {incr step} {
  lassign [sxe_worst_path] slack endpoint insts
  if {$slack eq "" || $slack >= $margin} {
    break
  }
  set best ""
  foreach inst $insts {
    if {[$inst getName] in $refused} {
      continue
    }
    set faster [sxe_faster $inst]
    if {$faster eq ""} {
      continue
    }
    set slower [$inst getMaster]
    sxe_swap $inst $faster
    set gain [expr {[sxe_pin_setup $endpoint] - $slack}]
    sxe_swap $inst $slower
    if {$gain > 0 && ($best eq "" || $gain > [lindex $best 2])} {
      set best [list $inst $faster $gain]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 950 [format "eco vt: no swap gains %s at %.1f ps" $endpoint [expr {$slack * 1e12}]]
    break
  }
  lassign $best inst faster gain
  set slower [$inst getMaster]
  sxe_swap $inst $faster
  set hold [sta::worst_slack -min -scene fast]
  if {$hold < $hold_floor} {
    sxe_swap $inst $slower
    lappend refused [$inst getName]
    utl::info FLW 951 [format "eco vt: %s to %s undone, fast hold %.1f ps" [$inst getName] [$faster getName] [expr {$hold * 1e12}]]
    continue
  }
  lappend swapped [list [$inst getName] [$slower getName] [$faster getName]]
  utl::info FLW 952 [format "eco vt: %s from %s to %s, %s %.1f ps to %.1f ps" [$inst getName] [$slower getName] \
    [$faster getName] $endpoint [expr {$slack * 1e12}] [expr {($slack + $gain) * 1e12}]]
}
report_corners "eco vt after"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast

# Write the variant only when a cell changed
if {[llength $swapped]} {
  write_db $out/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $out/5_route.sdc
  utl::info FLW 953 "eco vt: [llength $swapped] cells swapped"
} else {
  utl::info FLW 953 "eco vt: nothing to swap"
}
puts "eco vt: done"
