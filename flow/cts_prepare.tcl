# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, more than twice M5's, which makes
# the tree builder insert buffers for a delay that the routed tree never has.
set_wire_rc -clock -layer $::env(SXE_CLOCK_WIRE_LAYER)

# Route clock nets on the layers that the estimate assumes
# The floorplan stage sets the routing layers as well; this repeats the clock
# layers so that a placement made with other settings routes its tree there.
set_routing_layers -clock $::env(SXE_CLOCK_ROUTE_LAYERS)

# Move each stall register beside the clock gates it enables
# The stall copies enable the gates of every stage, and the gates sit early in
# the tree, so each copy goes to the median of its own gates.
estimate_parasitics -placement
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $::env(SXE_STALL_PATTERN) [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach load [get_fanout -from $pin -flat -endpoints_only] {
      set iterm [sta::sta_to_db_pin $load]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "ENA"} {
        continue
      }
      set gate [$iterm getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set box [$gate getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    utl::warn FLW 951 "[$inst getName] enables no clock gate, left in place"
    continue
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  utl::info FLW 952 [format "%-45s %3d gates, moved %6.1f um to %7.2f %7.2f" [$inst getName] [llength $xs] \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr moved
}
if {!$moved} {
  utl::error FLW 953 "no stall register matches $::env(SXE_STALL_PATTERN)"
}

# Swap the clock gates to a stronger SLVT gate
# The RTL wrapper instantiates ICGx1, which drove its branch through two
# buffer levels in run r08. An ICGx4 in SLVT takes about 15 ps off the gate
# and drives its first level directly.
set gate_master [[ord::get_db] findMaster $::env(SXE_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 956 "no master $::env(SXE_CLOCK_GATE_CELL)"
}
set gates 0
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr gates
  if {$master ne $::env(SXE_CLOCK_GATE_CELL)} {
    if {![$inst swapMaster $gate_master]} {
      utl::error FLW 957 "[$inst getName] does not take $::env(SXE_CLOCK_GATE_CELL)"
    }
    incr swapped
  }
}
if {!$gates} {
  utl::error FLW 958 "no clock gate in the design"
}
utl::info FLW 959 "cts: $swapped of $gates clock gates swapped to $::env(SXE_CLOCK_GATE_CELL)"
detailed_placement

# Disconnect the SRAM clock pins
# The tree builder gives macro sinks a tree of their own, clocked apart from
# the registers. The pins are joined again to their gated clock after the tree.
set ::sxe_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 954 "[$inst getName]/clk has no net"
  }
  lappend ::sxe_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 955 "cts: [expr {[llength $::sxe_sram_clocks] / 2}] SRAM clock pins off their nets until the tree is built"
