# ECO on the routed database, in two steps
#
# The clock stage closes the tree, so step "clock" moves clock pins only if
# the routed layout still misses the insertion cap or the port registers'
# window, and otherwise passes the base on unchanged. Step "timing" repairs
# slew, setup and hold. In both steps only the nets that change, or whose
# pins change shape, lose their wires and are routed again; every other wire
# stays, apart from the neighbours that the detailed router itself moves.
# The timing step waits for the clock step's wires, because read_spef drops
# the estimate of a net that it does not annotate, and run r17's one-step ECO
# missed hold by 4.6 ps on moved clock pins read without their new wire.

set step $::env(SXE_ECO_STEP)
if {$step ni {clock timing}} {
  error "eco: unknown step '$step'"
}
set out $::env(SXE_ECO_RESULTS)
file mkdir $out
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "clock" && $::env(SXE_ECO_CLOCK_ROUND) == 1} {
  load_design 5_2_route.odb 5_route.sdc
  set base_spef $::env(SXE_ECO_BASE_SPEF)
} elseif {$step eq "clock"} {
  set ::env(RESULTS_DIR) $out
  load_design eco_clock.odb 5_route.sdc
  set base_spef $out/eco_clock.spef
} elseif {$::env(SXE_ECO_TIMING_ROUND) == 1} {
  set ::env(RESULTS_DIR) $out
  load_design eco_clock.odb 5_route.sdc
  set base_spef $out/eco_clock.spef
} else {
  # A later timing round repairs what the last one's route left, on that
  # route's own parasitics
  set ::env(RESULTS_DIR) $out
  load_design 5_route.odb 5_route.sdc
  set base_spef $out/eco_timing.spef
}
set round [expr {$step eq "clock" ? $::env(SXE_ECO_CLOCK_ROUND) : $::env(SXE_ECO_TIMING_ROUND)}]

# Nets that earlier rounds routed again, so that the router's check after
# this round's route also judges their markers; the first clock round starts
# from the base and clears the list
set ::sxe_changed_before [dict create]
foreach file [lsort [glob -nocomplain $out/eco_changed_*.txt]] {
  if {$step eq "clock" && $round == 1} {
    file delete $file
    continue
  }
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set ::sxe_changed_before $name 1
  }
  close $handle
}
source $::env(SXE_FLOW_DIR)/report_corners.tcl
source $::env(SXE_FLOW_DIR)/port_clock.tcl

# The final stage's preparation: M8 and M9 resistance, and nets renamed apart
# from instances (the clock and route stages already rename their own)
source $::env(SXE_FLOW_DIR)/final_prepare.tcl

# A round on an ECO's own result starts from a layout with filler cells,
# which leave no site for a new cell; the timing step places fill again
remove_fillers

set block [ord::get_db_block]
set started [clock seconds]

# The flow's barred cells stay barred. Without this, run r17's first ECO
# repaired slew with HB1xp67 wire buffers (setup -55.2 ps at SS once routed).
set_dont_use $::env(DONT_USE_CELLS)

proc sxe_electrical {stage} {
  utl::info FLW 992 "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Time the routed database
# The parasitics are extracted from the same wires in a session of their own
# (the final stage's for the base, the clock step's for its result). An
# extraction in this session would drop the router's patches from the wires,
# which the detailed router then took for 847,470 markers in the first trial.
# The clock arrival procedures are sign-off's, which the constraints source
# too. The functional constraints are read after the parasitics, because the
# port budgets take their reference register from the clock arrivals when
# read (25 ps off in run r16's ECO when read before).
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc sxe_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
sxe_read_spef $base_spef
read_sdc $::env(SXE_FUNC_SDC)
sxe_insertion_report "eco $step before" clk
sxe_port_clock_report "eco $step before"
report_corners "eco $step before"
sxe_electrical "eco $step before"

# Record every cell and every net's pins
proc sxe_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set ::cells_before [dict create]
foreach inst [$block getInsts] {
  dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [sxe_net_pins $net]
  }
}

# Undo resizes to another width
# Every cell of the routed base keeps its place, so a resized cell must keep
# its width. The kit's Liberty has no footprints, so -match_cell_footprint
# does not hold widths (two resized cells grew in the first trial).
proc sxe_keep_widths {stage} {
  set block [ord::get_db_block]
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      continue
    }
    set old [[ord::get_db] findMaster [lindex [dict get $::cells_before $name] 0]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      $inst swapMaster $old
      incr undone
    }
  }
  utl::info FLW 997 "$stage: $undone resizes to another width undone"
}

# Pass an unchanged base on when the clock is closed
lassign [sxe_insertion clk] count low mean high
set window [sxe_port_window]
set port_late [lindex [sxe_port_offsets slow] 0 0]
if {$step eq "clock" && !$::env(SXE_ECO_CLOCK_MOVES)} {
  utl::info FLW 990 [format "eco clock: latest register %.1f ps, port registers at most %+.1f ps, no moves asked for" $high $port_late]
}
if {$step eq "clock" && (!$::env(SXE_ECO_CLOCK_MOVES) || ($high <= $::env(SXE_ECO_CLOCK_LATE) && $port_late <= $window - 12))} {
  utl::info FLW 990 [format "eco clock: latest register %.1f ps, port registers at most %+.1f ps, nothing to move" $high $port_late]
  if {$::env(SXE_ECO_CLOCK_ROUND) == 1} {
    write_db $out/eco_clock.odb
    file copy -force $base_spef $out/eco_clock.spef
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $out/5_route.sdc
  }
  puts "eco clock: closed"
  puts "eco clock: done"
  exit
}

global_route -start_incremental
if {$step eq "clock"} {
  # Lift late gates up their padding, then late leaf buffers and late port
  # registers up their own branch, on the routed layout's parasitics. A
  # moved pin's new wire is missing from the parasitics read again after
  # each move, so the figures between the moves are a few ps early; the
  # step measures again once routed. Padding left without a load stays, so
  # that every cell of the base keeps its place.
  set ::sxe_moves {}
  set ::sxe_checks {}
  sxe_gate_lifts $::env(SXE_ECO_CLOCK_LATE) [expr {$::env(SXE_ECO_CLOCK_LATE) - 20}]
  sxe_read_spef $base_spef
  sxe_late_clock_fix clk [expr {$::env(SXE_ECO_CLOCK_LATE) - 5}] [expr {$::env(SXE_ECO_CLOCK_LATE) - 20}]
  sxe_read_spef $base_spef
  sxe_port_clock_fix slow [expr {$window - 12}] [expr {$window / 2}]
  sxe_read_spef $base_spef
  utl::info FLW 990 "eco clock: [llength $::sxe_moves] clock pins moved"
  sxe_insertion_report "eco clock lifted" clk
  sxe_port_clock_report "eco clock lifted"
} else {
  # Bring late port registers in, at both corners
  # The port registers' window is judged at every corner, and in run r18 the
  # fast corner's was the wider (+59.0 ps against +51.0 ps at SS). Each late
  # register's leaf buffer climbs its own branch, as in the clock stage.
  # The moved pins' new wires are left out of the parasitics until the
  # route, so the target leaves room for them, and no register is lifted
  # to an estimate earlier than the window less the margin before the mean
  # (a first trial lifted registers at +33.6 ps to -48.5 ps).
  set ::sxe_moves {}
  set ::sxe_checks {}
  foreach corner {slow fast} {
    set lifted [sxe_port_clock_fix $corner [expr {$window - $::env(SXE_ECO_PORT_MARGIN)}] [expr {$window / 2}] 1 \
      [expr {$::env(SXE_ECO_PORT_MARGIN) - $window}]]
    utl::info FLW 990 "eco timing: [llength $lifted] leaf buffers of late port registers lifted at the $corner corner"
    sxe_read_spef $base_spef
  }
  foreach corner {slow fast} {
    sxe_port_clock_report "eco timing lifted" $corner
  }

  # Bring the latest registers in, when asked (SXE_ECO_LATE_LIFT, in ps at
  # SS; 0 leaves them): each register's leaf buffer climbs its own branch
  # toward 15 ps under the threshold, as run r17's ECO did. Only the first
  # round lifts, so that a later round repairs data paths on a tree that
  # stays put.
  if {$::env(SXE_ECO_LATE_LIFT) > 0 && $round == 1} {
    set lifted [sxe_late_clock_fix clk $::env(SXE_ECO_LATE_LIFT) [expr {$::env(SXE_ECO_LATE_LIFT) - 15}]]
    utl::info FLW 990 "eco timing: [llength $lifted] leaf buffers of registers after $::env(SXE_ECO_LATE_LIFT) ps lifted"
    sxe_read_spef $base_spef
    sxe_insertion_report "eco timing lifted" clk
  }

  # Repair slew and capacitance on the extracted wires
  # The margin leaves room for the wires of the new route.
  repair_design -slew_margin $::env(SXE_ECO_SLEW_MARGIN) -cap_margin $::env(SXE_ECO_SLEW_MARGIN)
  sxe_keep_widths "eco repaired"
  sxe_electrical "eco repaired"

  # Buffer the slew misses that repair_design leaves
  # In run r17, 4 pins of 324 ps at SS sat behind scan flops (SDFHx1, the only
  # scan flop, so no larger size) that drive a wire of 25 um or so. A buffer
  # beside the driver takes all its net's loads.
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
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    incr index
    utl::info FLW 993 "eco: [llength $loads] loads of $driver behind a buffer, for the slew miss at $names"
  }
  sxe_electrical "eco buffered"

  # Repair setup, then hold
  # Setup repair swaps threshold flavours, swaps pins, clones gates and adds
  # buffers, but neither sizes nor removes a cell, so that every cell of the
  # routed base keeps its place.
  repair_timing -setup -setup_margin $::env(SXE_ECO_SETUP_MARGIN) \
    -sequence {vt_swap swap buffer clone split} -verbose
  sxe_keep_widths "eco setup"
  repair_timing -hold -hold_margin $::env(SXE_ECO_HOLD_MARGIN) -verbose
  sxe_keep_widths "eco hold"
}

# Sort the cells into new, resized and unchanged
set added {}
set resized {}
set reshaped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    lappend added $inst
    continue
  }
  set master_before [lindex [dict get $::cells_before $name] 0]
  if {$master_before eq [[$inst getMaster] getName]} {
    continue
  }
  lappend resized $inst
  set old [[ord::get_db] findMaster $master_before]
  if {[$old getWidth] != [[$inst getMaster] getWidth]} {
    lappend reshaped $name
  }
}
set removed 0
dict for {name entry} $::cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 994 "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"
if {[llength $reshaped]} {
  utl::error FLW 994 "eco: [llength $reshaped] resized cells changed width: [lrange $reshaped 0 9]"
}

# Legalize the new cells around the fixed base
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $::cells_before [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 994 "eco: $moved cells of the routed base moved"
}

# Pins whose shapes differ between two masters
# ASAP7's threshold flavours of a cell share its layout, so a swap between
# them keeps every pin shape and needs no new wire.
proc sxe_same_pins {first second} {
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

# Find the nets to route again: new nets, nets whose pins changed, and nets
# on a resized cell whose pin shapes changed
set changed [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [sxe_net_pins $net]} {
    dict set changed $name $net
  }
}
set repinned 0
foreach inst $resized {
  set old [[ord::get_db] findMaster [lindex [dict get $::cells_before [$inst getName]] 0]]
  if {[sxe_same_pins $old [$inst getMaster]]} {
    continue
  }
  incr repinned
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
utl::info FLW 991 "eco: [dict size $changed] nets to route again, $repinned resized cells with new pin shapes"

# Trials may stop here (SXE_ECO_STOP=route) and keep the unrouted database
if {[info exists ::env(SXE_ECO_STOP)] && $::env(SXE_ECO_STOP) eq "route"} {
  write_db $out/eco_${step}_unrouted.odb
  sxe_port_clock_report "eco $step before route" slow
  sxe_port_clock_report "eco $step before route" fast
  report_corners "eco $step before route"
  puts "eco $step: stopped before the route"
  exit
}

# Remove the changed nets' wires and route them globally
# The detailed router lays tracks on every net that has guides, wired or not,
# and with the untouched wires in place it routed the whole block a second
# time over them (847,470 markers in the first trial). Nets that keep their
# wires therefore lose their guides.
proc sxe_unroute {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc sxe_guide_open_nets {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr cleared
    }
  }
  return $cleared
}
sxe_unroute [dict values $changed]
global_route -end_incremental
set cleared [sxe_guide_open_nets]
utl::info FLW 991 "eco: $cleared nets keep their wires"

# Route in detail
# The router may only move wires of nets that have guides. New cells land
# under untouched wires, and in the first trial 155 spacing markers and
# shorts on M1 and M2 stayed through every pass against wires that had no
# guides. The nets that the markers name lose their wires, get guides again
# and are routed in a second pass. A stop with DRT-1231 on nets that the ECO
# did not touch (a pin with no access point among the wires left in place)
# is handled the same way.
proc sxe_marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} source
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return $nets
}
proc sxe_access_nets {log_file} {
  set block [ord::get_db_block]
  set nets [dict create]
  set handle [open $log_file]
  foreach line [split [read $handle] "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+/\S+} [string map {\\ {}} $line]] {
      set word [string trimright $word ".,;:)"]
      set split [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  close $handle
  return $nets
}

# Release nets to the router: remove their wires and route the block globally
# again, then clear the guides of every net that keeps its wires
# An incremental global route did not give them guides again: in run r18's
# clock step the nets that the second pass released were left unrouted.
proc sxe_release {nets} {
  sxe_unroute [dict values $nets]
  global_route
  sxe_guide_open_nets
}

set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set report $::env(REPORTS_DIR)/eco_${step}_route_drc.rpt
# Route the changed nets around held wires
# Every net that keeps its wires goes to a scratch design as special wiring
# (flow/eco_hold.py), where the global and detailed routers take its shapes
# as fixed and route only the changed nets; their new wires come back into
# this database by read_def -floorplan_initialize, which gives wires to the
# nets that it names and changes nothing else. Neither the untouched nets
# nor the clock's wires move. A pass that leaves markers releases the nets
# that they name, which lose their wires and join the next pass.
proc sxe_scratch_markers {report} {
  set names {}
  if {![file exists $report]} {
    error "eco: the scratch route wrote no marker report"
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regsub {^net:} $source {} name]} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  return [lsort -unique $names]
}
# Marker boxes of a detailed-route report, in database units, grown by
# grow units on each side
proc sxe_scratch_marker_boxes {report grow} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
        [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
    }
  }
  close $handle
  return $boxes
}
# The router's own check on the whole database
# The scratch route sees the held wires as special wiring, and its checks
# pass over some of their corners: run r19's first timing round ended both
# passes clean, yet its layout held 249 corner-to-corner spacing markers on
# M2 to M4, each between a new wire (in 223 of them a new wire's min-area
# patch) and a held one. The router's check_drc, run on the whole database
# with every wire regular, names them. It runs in a session of its own,
# since it takes about 30 GB. Markers that name two nets, one of them
# routed again by this round or an earlier one, are returned as
# {type nets box}; the rest are the base's own and are left.
proc sxe_router_check {stem} {
  global changed
  set block [ord::get_db_block]
  write_db $stem.odb
  set handle [open $stem.tcl w]
  puts $handle "read_db $stem.odb"
  puts $handle "drt::check_drc -output_file $stem.rpt"
  puts $handle "puts {eco check: done}"
  close $handle
  file delete -force $stem.rpt
  set check_start [clock seconds]
  catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $stem.tcl > $stem.log 2>@1}
  file delete -force $stem.odb
  set handle [open $stem.log]
  set text [read $handle]
  close $handle
  if {[string first "eco check: done" $text] < 0 || ![file exists $stem.rpt]} {
    error "eco: the router's check did not finish, see $stem.log"
  }
  set found {}
  set type ""
  set nets {}
  set total 0
  set handle [open $stem.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
      incr total
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regsub {^net:} $source {} name]} {
          lappend nets $name
        }
      }
      set nets [lsort -unique $nets]
    } elseif {[regexp {bbox = (.*)$} $line -> box]} {
      if {[llength $nets] < 2} {
        continue
      }
      set touched 0
      foreach name $nets {
        if {[dict exists $changed $name] || [dict exists $::sxe_changed_before $name]} {
          set touched 1
        }
      }
      if {$touched} {
        lappend found [list $type $nets $box]
      }
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "eco: unread line in $stem.rpt: $line"
    }
  }
  close $handle
  utl::info FLW 996 "eco: the router's check took [expr {[clock seconds] - $check_start}] s, $total markers, [llength $found] between a changed net and another"
  return $found
}

# Nets to release for the router's check markers: both nets of a marker,
# but of a marker between a clock net and another net only the other, so
# that the clock's wires stay as built
proc sxe_check_release {markers} {
  set block [ord::get_db_block]
  set names {}
  foreach marker $markers {
    set releasable {}
    set clocks {}
    foreach name [lindex $marker 1] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $name
      } else {
        lappend releasable $name
      }
    }
    if {![llength $releasable]} {
      set releasable $clocks
    }
    lappend names {*}$releasable
  }
  return [lsort -unique $names]
}

# Route the nets of the router's check markers in the ECO's own database
# In a session of its own (flow/eco_marked.tcl), the named nets lose their
# wires and every other net keeps its wires as regular wires without
# guides, so that the detailed router holds the new wires to every rule
# against them, corner spacing included, and moves nothing else. Their new
# wires come back as in the held-wire passes. A session that stops on
# DRT-1231 names a pin of a net that kept its wires (run r20 stopped twice
# on a scan input), so that net joins the named ones and the session runs
# again, up to three times. A session that stops otherwise, or a third
# time, leaves the held-wire result as it was.
proc sxe_route_marked {stem markers} {
  global changed
  set block [ord::get_db_block]
  set names [sxe_check_release $markers]
  set start [clock seconds]
  write_db $stem.odb
  set ::env(SXE_MARKED_ODB) $stem.odb
  set ::env(SXE_MARKED_NAMES) $stem.names
  set ::env(SXE_MARKED_DRC) $stem.drc
  set ::env(SXE_MARKED_ROUTED) $stem.routed.def
  set ::env(SXE_MARKED_ITERATIONS) $::env(SXE_ECO_MARKED_ITERATIONS)
  for {set attempt 1} {1} {incr attempt} {
    set handle [open $stem.names w]
    puts $handle [join $names "\n"]
    close $handle
    file delete -force $stem.drc $stem.routed.def
    catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $::env(SXE_FLOW_DIR)/eco_marked.tcl > $stem.log 2>@1}
    set handle [open $stem.log]
    set text [read $handle]
    close $handle
    if {[string first "eco marked: done" $text] >= 0} {
      break
    }
    set access [dict keys [sxe_access_nets $stem.log]]
    set added {}
    foreach name $access {
      if {[lsearch -exact $names $name] < 0} {
        lappend added $name
      }
    }
    if {$attempt >= 3 || ![llength $added]} {
      file delete -force $stem.odb
      utl::warn FLW 996 "eco: the route of the marked nets did not finish in attempt $attempt, see $stem.log; the held-wire result stays"
      return 0
    }
    file rename -force $stem.log $stem.$attempt.log
    lappend names {*}$added
    utl::warn FLW 996 "eco: the route of the marked nets stopped on DRT-1231 in attempt $attempt, [llength $added] nets added: $added"
  }
  file delete -force $stem.odb

  # Keep the named nets' held-wire result, to put back if the new wires
  # leave more markers
  write_def $stem.before.def
  exec python3 $::env(SXE_FLOW_DIR)/eco_hold.py splice $stem.before.def $stem.restore.def $stem.names >@ stdout
  file delete -force $stem.before.def

  exec python3 $::env(SXE_FLOW_DIR)/eco_hold.py splice $stem.routed.def $stem.splice.def $stem.names >@ stdout
  foreach name $names {
    set net [$block findNet $name]
    dict set changed $name $net
    sxe_unroute [list $net]
  }
  read_def -floorplan_initialize $stem.splice.def
  set open {}
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    error "eco: [llength $open] marked nets came back without wires: [lrange $open 0 9]"
  }
  utl::info FLW 996 "eco: [llength $names] nets of the router's check markers routed in the ECO's database in [expr {[clock seconds] - $start}] s, [llength [sxe_scratch_markers $stem.drc]] nets named by its own markers"
  return 1
}

# Put back the held-wire result of the nets that sxe_route_marked routed
proc sxe_restore_marked {stem} {
  set block [ord::get_db_block]
  set handle [open $stem.names]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $names {
    sxe_unroute [list [$block findNet $name]]
  }
  read_def -floorplan_initialize $stem.restore.def
  utl::warn FLW 996 "eco: the held-wire result of [llength $names] marked nets is put back"
}

# Passes of the held-wire route
# A pass that ends clean is followed by the router's check. Its markers'
# nets lose their wires and the next pass routes them, now as regular nets
# beside each other, until the check is clean or ECO_CHECK_ROUNDS checks
# have run; what is left then goes on to sign-off, which judges it.
proc sxe_route_held {step out} {
  global changed
  set block [ord::get_db_block]
  set marker_boxes {}
  set checks 0
  set marked 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set pass_start [clock seconds]
    set stem $out/eco_${step}_${::round}_held_$pass
    file delete -force $stem.drc $stem.routed.def
    # Keep-out boxes around the new cells, in the first pass: nets with wires
    # on M1 to M3 over them are released, since a held wire over a new pin
    # leaves it without access (the first trial ended its 0th pass on 2,238
    # markers, 496 of them shorts on M2)
    # In later passes the boxes are the previous pass's markers grown by
    # 1 um, on every layer: releasing only the nets that a marker names left
    # them among held neighbours, and run r19's second pass ended its tenth
    # iteration on 258 markers where the first had left 76.
    set handle [open $stem.keepout w]
    if {$pass == 1} {
      foreach inst [$block getInsts] {
        if {![dict exists $::cells_before [$inst getName]]} {
          set box [$inst getBBox]
          puts $handle "[expr {[$box xMin] - 50}] [expr {[$box yMin] - 50}] [expr {[$box xMax] + 50}] [expr {[$box yMax] + 50}]"
        }
      }
    }
    foreach box $marker_boxes {
      puts $handle "$box all"
    }
    close $handle
    write_def $stem.patch.def
    exec python3 $::env(SXE_FLOW_DIR)/eco_hold.py hold $stem.patch.def $stem.scratch.def $::env(TECH_LEF) \
      $stem.keepout $stem.released >@ stdout
    set handle [open $stem.released]
    set released_names [split [string trim [read $handle]] "\n"]
    close $handle
    foreach name $released_names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: released net $name is not in the database"
      }
      dict set changed $name $net
      sxe_unroute [list $net]
    }
    utl::info FLW 996 "eco: held-wire route pass $pass, [llength $released_names] nets released around new cells and markers"
    set ::env(SXE_SCRATCH_DEF) $stem.scratch.def
    set ::env(SXE_SCRATCH_ROUTED) $stem.routed.def
    set ::env(SXE_SCRATCH_DRC) $stem.drc
    # A pass stops after ten iterations, since a marker against a held wire
    # stays through every iteration (run r19's first pass ended on 94
    # markers after 102 and 94); the third pass in a row after one that
    # left markers runs to the end
    set ::env(SXE_SCRATCH_ITERATIONS) [expr {$marked < 2 ? 10 : 0}]
    set status [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
      $::env(SXE_FLOW_DIR)/eco_scratch.tcl > $stem.log 2>@1} message]
    set handle [open $stem.log]
    set text [read $handle]
    close $handle
    utl::info FLW 996 "eco: held-wire route pass $pass took [expr {[clock seconds] - $pass_start}] s"
    if {[string first "eco scratch: done" $text] < 0} {
      utl::warn FLW 996 "eco: the scratch route of pass $pass did not finish, see $stem.log"
      return 0
    }
    # Take the pass's wires, then release the nets that its markers name,
    # held ones too, so that the next pass routes only those
    exec python3 $::env(SXE_FLOW_DIR)/eco_hold.py splice $stem.routed.def $stem.splice.def >@ stdout
    read_def -floorplan_initialize $stem.splice.def
    set names [sxe_scratch_markers $stem.drc]
    set marker_boxes [sxe_scratch_marker_boxes $stem.drc 1000]
    if {![llength $names]} {
      set open {}
      dict for {name net} $changed {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend open $name
        }
      }
      if {[llength $open]} {
        utl::warn FLW 996 "eco: [llength $open] changed nets came back without wires: [lrange $open 0 9]"
        return 0
      }
      utl::info FLW 996 "eco: held-wire route pass $pass clean, [dict size $changed] nets routed"
      set marked 0
      set markers [sxe_router_check $stem.check]
      incr checks
      if {![llength $markers]} {
        utl::info FLW 996 "eco: the router's check is clean"
        return 1
      }
      set counts [dict create]
      foreach marker $markers {
        dict incr counts [lindex $marker 0]
      }
      utl::warn FLW 996 "eco: the router's check names [llength $markers] markers with a routed-again net: $counts"
      if {$checks >= $::env(SXE_ECO_CHECK_ROUNDS)} {
        if {$::env(SXE_ECO_MARKED_ITERATIONS) > 0 && [sxe_route_marked $stem.marked $markers]} {
          set held_markers [llength $markers]
          set markers [sxe_router_check $stem.marked_check]
          if {![llength $markers]} {
            utl::info FLW 996 "eco: the router's check is clean after the route of the marked nets"
            return 1
          }
          set counts [dict create]
          foreach marker $markers {
            dict incr counts [lindex $marker 0]
          }
          utl::warn FLW 996 "eco: after the route of the marked nets the router's check names [llength $markers] markers with a routed-again net: $counts"
          if {[llength $markers] >= $held_markers} {
            sxe_restore_marked $stem.marked
          }
        }
        utl::warn FLW 996 "eco: markers of the router's check left after $checks checks; sign-off judges them"
        return 1
      }
      set released [sxe_check_release $markers]
      foreach name $released {
        set net [$block findNet $name]
        dict set changed $name $net
        sxe_unroute [list $net]
      }
      utl::info FLW 996 "eco: [llength $released] nets of the router's check markers released"
      continue
    }
    incr marked
    set released {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $name $net
        sxe_unroute [list $net]
        lappend released $name
      }
    }
    utl::warn FLW 996 "eco: held-wire route pass $pass left markers on [llength $names] nets, [llength $released] released: [lrange $released 0 19]"
    if {![llength $released] && ![llength $marker_boxes]} {
      return 0
    }
  }
  return 0
}
if {$::env(SXE_ECO_ROUTE) eq "held"} {
  set rerouted_all [expr {![sxe_route_held $step $out]}]
  if {$rerouted_all} {
    utl::warn FLW 996 "eco: the held-wire route failed"
  }
} else {
  set rerouted_all [expr {$::env(SXE_ECO_ROUTE) eq "whole"}]
}
for {set pass 1} {$pass <= 3 && !$rerouted_all && $::env(SXE_ECO_ROUTE) ne "held"} {incr pass} {
  set pass_start [clock seconds]
  set arguments [list -output_drc $report -verbose 1]
  if {$pass < 3} {
    lappend arguments -droute_end_iter $::env(SXE_ECO_ROUTE_ITERATIONS)
  }
  file delete -force $report
  set status [catch {detailed_route {*}$arguments} message]
  utl::info FLW 996 "eco: detailed route pass $pass took [expr {[clock seconds] - $pass_start}] s"
  if {$status} {
    if {![string match *DRT-1231* $message]} {
      error "eco: detailed route pass $pass stopped: $message"
    }
    if {$pass >= 3} {
      utl::warn FLW 996 "eco: the last pass stopped with DRT-1231"
      set rerouted_all 1
      break
    }
    set release [sxe_access_nets $log_file]
    utl::warn FLW 996 "eco: pass $pass stopped with DRT-1231, [dict size $release] more nets released: [dict keys $release]"
  } else {
    set release [sxe_marker_nets $report]
    if {![dict size $release]} {
      break
    }
    if {$pass >= 3} {
      utl::warn FLW 996 "eco: the last pass left markers on [dict size $release] nets"
      set rerouted_all 1
      break
    }
    utl::warn FLW 996 "eco: pass $pass left markers on [dict size $release] nets, released: [lrange [dict keys $release] 0 19]"
  }
  if {![dict size $release]} {
    error "eco: detailed route pass $pass named no net that could be released"
  }
  dict for {name net} $release {
    dict set changed $name $net
  }
  sxe_release $release
}

# Route the whole block again where the passes left markers or open nets
# This is run r17's ECO route: every signal wire goes, every net gets guides
# from a fresh global route, and the detailed route runs to its end.
if {$rerouted_all || ![design_is_routed]} {
  utl::warn FLW 996 "eco: markers or open nets left, every signal net is routed again"
  set pass_start [clock seconds]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set changed [$net getName] $net
    }
  }
  global_route
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  utl::info FLW 996 "eco: detailed route of the whole block took [expr {[clock seconds] - $pass_start}] s"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
utl::info FLW 991 "eco: [dict size $changed] nets routed again in [expr {[clock seconds] - $started}] s"
set handle [open $out/eco_changed_${step}_$round.txt w]
puts $handle [join [dict keys $changed] "\n"]
close $handle

# Write the database before extracting
# extract_parasitics drops the router's patches from the wires, and run r16's
# ECO layout, written after it, lost them (21,584 M2 min-area markers).
if {$step eq "clock"} {
  write_db $out/eco_clock.odb
  if {$::env(SXE_ECO_CLOCK_ROUND) == 1} {
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $out/5_route.sdc
  }
  set spef $out/eco_clock.spef
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $out/5_route.odb
  set spef $out/eco_timing.spef
}

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
sxe_read_spef $spef
read_sdc $::env(SXE_FUNC_SDC)
report_corners "eco $step after"
sxe_electrical "eco $step after"
sxe_insertion_report "eco $step after" clk
sxe_port_clock_report "eco $step after"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast

# The timing step is closed when setup and hold are met at every corner,
# with no slew or capacitance miss and every port register inside its
# window; otherwise make runs another round on this result
if {$step eq "timing"} {
  set open {}
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -max -scene $corner] < 0} {
      lappend open "setup at $corner"
    }
    if {[sta::worst_slack -min -scene $corner] < 0} {
      lappend open "hold at $corner"
    }
    foreach entry [sxe_port_offsets $corner] {
      if {abs([lindex $entry 0]) > $window} {
        lappend open "port window at $corner"
        break
      }
    }
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    lappend open "slew or capacitance"
  }
  if {[llength $open]} {
    utl::info FLW 998 "eco timing round $round: open: [join $open {, }]"
  } else {
    utl::info FLW 998 "eco timing round $round: closed"
    puts "eco timing: closed"
  }
}
puts "eco $step: done"
