# Power of one bench run

# Run by scripts/power_check.sh with the design in POWER_DESIGN, the parasitics
# in POWER_SPEF (empty for the placement estimate), the run's windowed SAIF in
# POWER_SAIF and the result file in POWER_RESULT.

set run $::env(POWER_RUN)
set design_input $::env(POWER_DESIGN)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set result $::env(POWER_RESULT)
source [file join [file dirname [info script]] read_design.tcl]

# Typical corner, the kit's views of every flavour and the macros' typical-only views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_TT_*.lib*]] {
    if {![string match *FAKE* $path]} {
      lappend libraries $path
    }
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x34.lib
foreach path $libraries {
  read_liberty $path
}
read_sdc $::env(POWER_SDC)

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "power $run: parasitics from $parasitics"

# Activity of every pin from the run
read_saif -scope dut $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
regexp {saif\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
if {![info exists annotated]} {
  set annotated 0
}
set pins [expr {$annotated + $unannotated}]
puts [format "power %s: %d of %d pins annotated from %s" $run $annotated $pins $saif]

report_power

# Split the macros from the standard cells
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro_total 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set macro_total [expr {$macro_total + $power}]
  lappend macros [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $power]
}

set stream [open $result w]
puts $stream "run $run"
puts $stream "parasitics $parasitics"
puts $stream "pins $pins"
puts $stream "annotated $annotated"
puts $stream "total_mw [expr {1000 * $total}]"
puts $stream "macro_mw [expr {1000 * $macro_total}]"
puts $stream "standard_cell_mw [expr {1000 * ($total - $macro_total)}]"
foreach macro $macros {
  lassign $macro name master power
  puts $stream "macro $name $master [expr {1000 * $power}]"
}
close $stream
puts [format "power %s: standard cells %.4f mW, macros %.4f mW (estimate), total %.4f mW" $run \
  [expr {1000 * ($total - $macro_total)}] [expr {1000 * $macro_total}] [expr {1000 * $total}]]
