# Bank capture logic into its macro's channel
#
# Each strip macro's read data pins lie on its pin edge, facing the channel
# that it shares with its pair, in the lower part of the edge. The global
# placer pulled much of the capture logic of some banks across the macro into
# the pinless gap on its far side (run r10), so that read data and the
# capture clocks crossed the macro on M6, the only free horizontal layer
# there, and global routing took clock leaves around the macros on M2. Each
# capture cell is moved here into the channel beside its macro's pin edge, its
# order across the group kept. Each keeps the height that the placer gave it,
# within the macro's height: held down to the read data pins' span in run r11,
# the captures lost about 100 ps on their paths up to the filters. Detailed
# placement then legalizes them.

proc sxe_place_captures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [expr {round($::env(SXE_CHANNEL_WIDTH) * $dbu)}]
  set strips {0 u_left_sram 1 u_hist_sram}

  # Capture cells of each strip and bank
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_lanes\.g_strip\\\[(\d+)\\\]\.g_bank\\\[(\d+)\\\]\.u_capture\.} [$inst getName] -> strip bank]} {
      dict lappend groups "$strip $bank" $inst
    }
  }
  if {[dict size $groups] != 8} {
    utl::error FLW 1001 "capture placement: found [dict size $groups] capture groups, not 8"
  }

  set moved 0
  dict for {key insts} $groups {
    lassign $key strip bank
    set macro [$block findInst "gen_bank\\\[$bank\\\].[dict get $strips $strip].u_macro"]
    if {$macro eq "NULL"} {
      utl::error FLW 1002 "capture placement: no macro for strip $strip bank $bank"
    }
    set box [$macro getBBox]

    # The pin edge is the west edge, or the east edge of a mirrored macro
    set pins [[$macro getMaster] getMTerms]
    set found_pins 0
    foreach mterm $pins {
      if {![string match rd_out* [$mterm getName]]} {
        continue
      }
      set iterm [$macro findITerm [$mterm getName]]
      lassign [$iterm getAvgXY] found x y
      incr found_pins
      set edge_x $x
    }
    if {!$found_pins} {
      utl::error FLW 1003 "capture placement: [$macro getName] has no read data pins"
    }
    set y_min [$box yMin]
    set y_max [$box yMax]
    if {abs($edge_x - [$box xMin]) < abs($edge_x - [$box xMax])} {
      set channel_min [expr {[$box xMin] - $channel}]
      set channel_max [$box xMin]
    } else {
      set channel_min [$box xMax]
      set channel_max [expr {[$box xMax] + $channel}]
    }

    # The rows in the channel beside the macro, which the macro halos have
    # cut back
    set x_min $channel_max
    set x_max $channel_min
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y_min || [$row_box yMax] > $y_max} {
        continue
      }
      set left [expr {max([$row_box xMin], $channel_min)}]
      set right [expr {min([$row_box xMax], $channel_max)}]
      if {$right > $left} {
        set x_min [expr {min($x_min, $left)}]
        set x_max [expr {max($x_max, $right)}]
      }
    }
    if {$x_max <= $x_min} {
      utl::error FLW 1006 "capture placement: no rows in the channel of [$macro getName]"
    }

    # Keep the group's order across the channel, spread over its rows
    set order [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
    set count [llength $order]
    set index 0
    foreach entry $order {
      set inst [lindex $entry 0]
      set width [[$inst getMaster] getWidth]
      set x [expr {$x_min + ($x_max - $x_min - $width) * $index / max($count - 1, 1)}]
      set y [expr {min(max([lindex [$inst getLocation] 1], $y_min), $y_max - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr index
      incr moved
    }
    utl::info FLW 1004 [format "capture placement: strip %d bank %d, %d cells into %.2f to %.2f um, heights within %.2f to %.2f um" \
      $strip $bank $count [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
      [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
  }
  utl::info FLW 1005 "capture placement: $moved cells moved"
}
