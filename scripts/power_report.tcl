# Power of one bench run

# Run by scripts/power_check.sh with the design in POWER_DESIGN, the extracted
# parasitics in POWER_SPEF, the run's windowed SAIF in POWER_SAIF and the
# result file in POWER_RESULT. With POWER_SAIF empty the session only checks
# the parasitics and lists the macros.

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

# Supply of the typical views
set supply_volts 0.7

# Extracted parasitics only
if {$spef eq "" || ![file isfile $spef]} {
  puts "power $run: FAIL, no extracted parasitics given"
  exit 1
}
read_spef $spef
set parasitics "extracted ($spef)"
puts "power $run: parasitics from $parasitics"

# A driver may lack parasitics only when nothing loads its net (unused
# inputs, tie cells, the tree's dummy loads, unread macro outputs)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
set drivers {}
foreach line [split $annotation_report \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    lappend drivers $name
  }
}
set block [ord::get_db_block]
set loaded {}
foreach name $drivers {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? 0 : [llength [sta::net_load_pins $net]]}]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? 0 : [$net getITermCount]}]
  }
  if {$loads} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  puts [format "power %s: FAIL, %d loaded drivers have no parasitics in %s, first %s" $run \
    [llength $loaded] $spef [lindex $loaded 0]]
  exit 1
}
puts "power $run: every loaded driver has parasitics, [llength $drivers] unloaded drivers have none"

# Macros and their input pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  puts "power $run: FAIL, no SRAM macro in $design_input"
  exit 1
}

if {$saif eq ""} {
  set stream [open $result w]
  puts $stream "run $run"
  puts $stream "parasitics $parasitics"
  foreach inst $macros {
    puts $stream "macro [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]"
  }
  close $stream
  puts "power $run: [llength $macros] macros listed in $result"
  exit 0
}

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

# Toggle counts of the macro outputs, read from the SAIF itself
# OpenSTA leaves the nets that the macros drive without activity, so their
# switching power is summed here from these counts.
foreach inst $macros {
  set macro_scope([string map {\\ ""} [$inst getName]]) 1
}
set duration_ps 0
set scope ""
set stream [open $saif]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*\(TIMESCALE\s+(\S+)\)} $line -> timescale] && $timescale ne "1ps"} {
    puts "power $run: FAIL, $saif has a time scale of $timescale, not 1ps"
    exit 1
  }
  if {[regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration_ps]} {
    continue
  }
  if {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> scope]} {
    continue
  }
  if {[info exists macro_scope($scope)] && [regexp {^\s*\((\S+)\s.*\(TC\s+(\d+)\)} $line -> port count]} {
    set toggles($scope/[string map {\\ ""} $port]) $count
  }
}
close $stream
if {$duration_ps <= 0} {
  puts "power $run: FAIL, $saif gives no duration"
  exit 1
}

# Split the macros from the standard cells
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro_total 0.0
set macro_own 0.0
set macro_rows {}
set pin_load_power 0.0
set driven_power 0.0
foreach inst $macros {
  set sta_inst [sta::find_instance [$inst getName]]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage power
  set macro_total [expr {$macro_total + $power}]
  set macro_own [expr {$macro_own + $internal + $leakage}]
  lappend macro_rows [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
    $power $internal $switching $leakage]

  # The drivers of the macro inputs charge pin capacitance that only the
  # typical-only views state, so that share of the standard cells' power is
  # an estimate
  set master [[$inst getMaster] getName]
  foreach pin [get_pins -of_objects $sta_inst -filter "direction==input"] {
    set port [get_property $pin lib_pin_name]
    if {![info exists pin_capacitance($master/$port)]} {
      set lib_pin [get_lib_pins -quiet $master/$port]
      if {$lib_pin eq ""} {
        puts "power $run: FAIL, $master has no Liberty pin $port"
        exit 1
      }
      set pin_capacitance($master/$port) [sta::capacitance_ui_sta [get_property $lib_pin capacitance]]
    }
    set capacitance $pin_capacitance($master/$port)
    set density [lindex [get_property $pin activity] 0]
    set pin_load_power [expr {$pin_load_power + 0.5 * $capacitance * $supply_volts ** 2 * $density}]
  }

  # Nets that the macro drives
  foreach pin [get_pins -of_objects $sta_inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [sta::net_load_pins $net]]} {
      continue
    }
    set name [get_full_name $pin]
    if {![info exists toggles($name)]} {
      puts "power $run: FAIL, $saif has no toggle count for $name"
      exit 1
    }
    set density [expr {$toggles($name) / ($duration_ps * 1e-12)}]
    set capacitance [$net capacitance $scene max]
    set driven_power [expr {$driven_power + 0.5 * $capacitance * $supply_volts ** 2 * $density}]
  }
}

set stream [open $result w]
puts $stream "run $run"
puts $stream "parasitics $parasitics"
puts $stream "pins $pins"
puts $stream "annotated $annotated"
puts $stream "total_mw [expr {1000 * $total}]"
puts $stream "macro_mw [expr {1000 * $macro_total}]"
puts $stream "standard_cell_mw [expr {1000 * ($total - $macro_total)}]"
puts $stream "macro_pin_load_mw [expr {1000 * $pin_load_power}]"
puts $stream "macro_driven_mw [expr {1000 * $driven_power}]"
foreach row $macro_rows {
  lassign $row name master power internal switching leakage
  puts $stream [format "macro %s %s %.6f %.6f %.6f %.6f" $name $master \
    [expr {1000 * $power}] [expr {1000 * $internal}] [expr {1000 * $switching}] [expr {1000 * $leakage}]]
}
close $stream
puts [format "power %s: standard cells %.4f mW (macro pin loads %.4f mW, estimate), nets that the macros drive %.4f mW" \
  $run [expr {1000 * ($total - $macro_total)}] [expr {1000 * $pin_load_power}] [expr {1000 * $driven_power}]]
puts [format "power %s: macros' own power %.4f mW (estimate), total %.4f mW (estimate)" $run [expr {1000 * $macro_own}] \
  [expr {1000 * ($total - $macro_total + $driven_power + $macro_own)}]]
