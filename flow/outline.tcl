# Core outline from the scan netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(SXE_UTILIZATION)
set aspect $::env(SXE_ASPECT_RATIO)
set margin $::env(SXE_CORE_MARGIN)

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Read the row height from the site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}

# Add up cells and macros, each plain flop priced as its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_rows 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    set macro_rows [expr {$macro_rows + int(ceil([$master getHeight] / $dbu / $row_height))}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Estimate taps for a core of the given size. Every row has an endcap at each
# end, every other row a tap each 50 um (the platform's 25 um checkerboard), and
# each macro splits the rows beside it once more at most.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]
proc tap_count {width height row_height macro_rows} {
  set rows [expr {int($height / $row_height)}]
  expr {$rows * 2 + int(ceil($rows * $width / 100.0)) + 2 * $macro_rows}
}

# Size the core, then round up to whole steps of eight rows (2.16 um), which
# keeps the core edges on both the row grid and the M4 track grid of the macro pins
set step [expr {8 * $row_height}]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $taps * $tap_area + $macro_area) / $utilization}]
  set width [expr {ceil(sqrt($core_area * $aspect) / $step) * $step}]
  set height [expr {ceil(sqrt($core_area / $aspect) / $step) * $step}]
  set taps [tap_count $width $height $row_height $macro_rows]
}

# Hand the outline to the flow
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

# Report the figures
set total [expr {$cell_area + $taps * $tap_area + $macro_area}]
puts "outline: standard cells [format %.1f $cell_area] um2, $flops flops priced as SDFH"
puts "outline: taps [format %.1f [expr {$taps * $tap_area}]] um2 (about $taps cells)"
puts "outline: macros [format %.1f $macro_area] um2"
puts "outline: core [format %.2f $width] x [format %.2f $height] um, [format %.1f [expr {$width * $height}]] um2"
puts "outline: utilization [format %.1f [expr {100.0 * $total / ($width * $height)}]]% for a target of [expr {100 * $utilization}]%"
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
