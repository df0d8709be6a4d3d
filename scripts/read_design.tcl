# Design reader

# Sourced with design_input set to a database or a netlist. A netlist is linked
# against the kit's LEF views, so it has no placement.

if {[string match *.odb $design_input]} {
  read_db $design_input
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeram7_256x34.lef
  read_verilog $design_input
  link_design sxe
}
if {[ord::get_db_block] eq "NULL"} {
  puts "FAIL: no design in $design_input"
  exit 1
}
