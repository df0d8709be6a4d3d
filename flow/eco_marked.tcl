# Route the nets of the router's check markers again, in the ECO's database
#
# The ECO writes its database and the names of the nets that the check's
# markers name. This session removes their wires, routes the block globally
# and then clears the guides of every net that keeps its wires, so that the
# detailed router routes only the named nets and sees every other wire as
# a regular wire, corners included. It writes the result as DEF, from which
# the ECO takes the named nets' new wires.
read_db $::env(SXE_MARKED_ODB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set handle [open $::env(SXE_MARKED_NAMES)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco marked: net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 980 "eco marked: [llength $names] nets to route, $kept keep their wires and lose their guides"
detailed_route -output_drc $::env(SXE_MARKED_DRC) -droute_end_iter $::env(SXE_MARKED_ITERATIONS) -verbose 1
write_def $::env(SXE_MARKED_ROUTED)
puts "eco marked: done"
