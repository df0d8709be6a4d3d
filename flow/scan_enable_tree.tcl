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
}
