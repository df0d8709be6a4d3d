# Clock tree trial on a placed database
#
# Builds the clock tree in a scratch session with the flow's preparation and
# the given tree builder settings, and prints the late arrival at every
# register clock pin with placement-estimated wires at the slow corner. The
# database is not written. Settings:
#   SXE_TRIAL_DB    placed database (3_place.odb) and its .sdc beside it
#   SXE_TRIAL_ARGS  clock_tree_synthesis arguments (default: the flow's CTS_ARGS)
#   SXE_CLOCK_GATE_CELL  gate cell that cts_prepare.tcl swaps in
#   SXE_TRIAL_ROOT  "pin" moves each root buffer beside its pin as the flow
#                   does after the tree; "tree" leaves it where the builder put it

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(SXE_TRIAL_DB)
set args [expr {[info exists ::env(SXE_TRIAL_ARGS)] ? $::env(SXE_TRIAL_ARGS) : $::env(CTS_ARGS)}]
set root [expr {[info exists ::env(SXE_TRIAL_ROOT)] ? $::env(SXE_TRIAL_ROOT) : "pin"}]
if {$root ni {pin tree}} {
  error "clock trial: SXE_TRIAL_ROOT is $root, not pin or tree"
}

read_db $database
read_sdc [file rootname $database].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SXE_FLOW_DIR)/cts_prepare.tcl
puts "clock trial: $args, gates $::env(SXE_CLOCK_GATE_CELL), root at the $root"
clock_tree_synthesis {*}$args

# The root move of the flow, read from its own hook
set block [ord::get_db_block]
if {$root eq "pin"} {
  set text [read [open $::env(SXE_FLOW_DIR)/cts_repair.tcl]]
  set start [string first "# Move each clock's root buffer" $text]
  set end [string first "# Delay ctl_clk" $text]
  if {$start < 0 || $end < $start} {
    error "clock trial: no root move in cts_repair.tcl"
  }
  eval [string range $text $start [expr {$end - 1}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffers 0
set delay_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  } elseif {[string match delaybuf* [$inst getName]]} {
    incr delay_buffers
  }
}
foreach clock {clk ctl_clk} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock trial: [get_full_name $pin] has no arrival"
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    error "clock trial: $clock reaches no register"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "clock trial: %-7s %5d registers, arrival min %.1f mean %.1f max %.1f ps" $clock [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}
puts "clock trial: $buffers tree buffers, $delay_buffers delay buffers"

# Reach of each clock net: the Manhattan distance from its driver to each
# sink, which the placement estimate of slew understates where a route must
# pass a macro
set far 0
set reaches {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found sx sy
  set reach [expr {(abs($dx - $sx) + abs($dy - $sy)) / 1000.0}]
  if {$reach > 20.0} {
    incr far
  }
  lappend reaches [list $reach [get_full_name $pin] [[[$net getFirstOutput] getInst] getName]]
}
set reaches [lsort -real -decreasing -index 0 $reaches]
puts [format "clock trial: %d register clock pins more than 20 um from their driver, farthest %.1f um" $far [lindex $reaches 0 0]]
foreach entry [lrange $reaches 0 4] {
  puts [format "clock trial:   %5.1f um %s from %s" {*}$entry]
}
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [get_property $pin slew_max]
}
set slews [lsort -real -decreasing $slews]
set over 0
foreach slew $slews {
  if {$slew > 60.0} {
    incr over
  }
}
puts [format "clock trial: clock pin slew max %.1f ps, %d pins over 60 ps (slow corner, placement wires)" [lindex $slews 0] $over]
