# Route the ECO's changed nets in a design of their own
#
# The design is the ECO's, written as DEF with every net that keeps its
# wires turned into special wiring (flow/eco_hold.py), so the global and
# detailed routers see those wires as fixed shapes and route only the nets
# that have none. The ECO reads the routed nets back into its database.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(SXE_SCRATCH_DEF)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr open
  }
}
utl::info FLW 980 "eco scratch: $open nets to route"
global_route -verbose
set arguments [list -output_drc $::env(SXE_SCRATCH_DRC) -verbose 1]
if {$::env(SXE_SCRATCH_ITERATIONS) > 0} {
  lappend arguments -droute_end_iter $::env(SXE_SCRATCH_ITERATIONS)
}
detailed_route {*}$arguments
write_def $::env(SXE_SCRATCH_ROUTED)
puts "eco scratch: done"
