# Hand-off views at one corner

# Each corner is written in a session of its own. With several corners
# loaded, the fast view got the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set views $::env(SXE_VIEWS)
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the functional constraints without the port drivers
# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written from a copy of the constraints without set_driving_cell.
set source [open $::env(SXE_FUNC_SDC)]
set copy [open $views/sxe_model_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/sxe_model_$corner.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model
# write_timing_model adds the source latency to the model, so it is cleared.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sxe_$corner -cell_name sxe $views/sxe_$corner.lib
puts "views: $views/sxe_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sxe.lef
  puts "views: $views/sxe.lef"
}
file delete $views/sxe_model_$corner.sdc
puts "views: $corner done"
