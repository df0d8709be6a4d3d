# Logic netlist export

# Run by the scan and power checks. NETLIST_INPUT names a database or a
# netlist, NETLIST_OUTPUT the netlist to write without fill, tap and decap cells.

set design_input $::env(NETLIST_INPUT)
set output $::env(NETLIST_OUTPUT)
source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]

# Leave out every cell with supply pins alone
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output
puts "netlist: [llength [$block getInsts]] instances of $design_input written to $output without [llength $physical] physical-only cell types"
