# Synthesized netlist check

# Stop the flow early if synthesis lost a macro or a clock gate, or mapped a
# flop that has no scan twin.
set block [ord::get_db_block]
set counts [dict create fakeram_256x128 0 fakeram7_256x34 0 ICG 0 flops 0 other_flops 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $counts $name]} {
    dict incr counts $name
  } elseif {[string match ICG* $name]} {
    dict incr counts ICG
  } elseif {[string match DFFHQN* $name]} {
    dict incr counts flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    dict incr counts other_flops
  }
}
utl::info FLW 941 "synthesis: [dict get $counts flops] DFFHQN flops, [dict get $counts ICG] clock gates, [dict get $counts fakeram_256x128] + [dict get $counts fakeram7_256x34] macros"
if {[dict get $counts fakeram_256x128] != 8 || [dict get $counts fakeram7_256x34] != 1} {
  utl::error FLW 942 "synthesis kept [dict get $counts fakeram_256x128] strip and [dict get $counts fakeram7_256x34] field macros, expected 8 and 1"
}
if {[dict get $counts ICG] == 0} {
  utl::error FLW 943 "synthesis kept no clock gate"
}
if {[dict get $counts other_flops]} {
  utl::error FLW 944 "[dict get $counts other_flops] sequential cells other than DFFHQN, which the scan swap cannot take"
}
