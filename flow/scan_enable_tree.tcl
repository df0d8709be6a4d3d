# Scan enable tree
#
# scan_en reaches the SE pin of every scan flop and clock gate, about 8,000
# pins. The functional constraints hold it by case analysis, which hides its
# slew and load from repair, so the tree is built here from the placement.
# The loads are split in two at the median of the longer side of their
# bounding box until each group has at most a level's share; each group gets a
# buffer at its centre. The buffers of one level are grouped the same way
# under the next, and the port buffer drives the last.

# Split a list of {item x y} into groups of at most $limit items
proc sxe_bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sxe_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [sxe_bisect [lrange $sorted $half end] $limit]]
}

# Put one buffer in front of each group of input pins of one net, at the
# centre of the group, and return {buffer x y} for each
proc sxe_buffer_groups {groups cell prefix} {
  set buffers {}
  set index 0
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach item $group {
      lassign $item pin x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    # insert_buffer appends a number to the names, so the buffer is found
    # as the new driver of the group's pins
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"] 0]
    set buffer [get_cells -of_objects $driver]
    lappend buffers [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    incr index
  }
  return $buffers
}

# levels: {cell limit} for each level from the leaves up
proc sxe_scan_enable_tree {port_name levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The port drives one buffer, whose net is the one to split
  set port_loads [[[$block findBTerm $port_name] getNet] getITerms]
  if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] findITerm Y] eq "NULL"} {
    utl::error FLW 981 "scan enable tree: $port_name does not drive one port buffer"
  }
  set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
  }
  if {[llength $loads] <= [lindex $levels 0 1]} {
    utl::error FLW 982 "scan enable tree: [$net getName] has only [llength $loads] loads"
  }

  set counts {}
  set level 0
  foreach entry $levels {
    lassign $entry cell limit
    set loads [sxe_buffer_groups [sxe_bisect $loads $limit] $cell scan_en_level${level}]
    lappend counts [llength $loads]
    incr level
  }
  utl::info FLW 983 "scan enable tree: buffers from the leaves up: [join $counts {, }]"

  # Repeat the trunk. Repair passes by these nets once scan_en is held by case
  # analysis, and the port buffer's net alone spans the die.
  set repeaters [sxe_repeat_trunk [[lindex $port_loads 0] getInst] [lindex $levels end 0] $::env(SXE_SCAN_ENABLE_SPAN)]
  utl::info FLW 984 "scan enable tree: $repeaters trunk repeaters"
}

# Centre of an instance in microns
proc sxe_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put repeaters on every wire between tree buffers that is longer than $span
# um, from the port buffer down to the leaf buffers, and return how many
proc sxe_repeat_trunk {driver cell span} {
  set count 0
  set net [[$driver findITerm Y] getNet]
  lassign [sxe_centre $driver] x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![regexp {^scan_en_level(\d+)_} [$load getName] -> level]} {
      continue
    }
    if {$level > 0} {
      incr count [sxe_repeat_trunk $load $cell $span]
    }

    # Walk up the column from the driver, then along the row to the load,
    # placing repeaters from the load end back
    lassign [sxe_centre $load] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $span)) - 1}]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set along [expr {$length * $stage / ($stages + 1)}]
      if {$along <= abs($y1 - $y0)} {
        set x $x0
        set y [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]
      } else {
        set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
        set y $y1
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name scan_en_repeater -net_name scan_en_repeater
      set repeater [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
      set pin [get_pins -of_objects $repeater -filter "direction == input"]
      incr count
    }
  }
  return $count
}
