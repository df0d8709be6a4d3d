# SRAM placement

# The eight strip macros stand in one row along the south edge: the left strip
# in the west half, the history strip in the east half. Banks pair up, the first
# of each pair mirrored (MY), so that both pin edges face one channel. The field
# macro stands at the north edge, west of centre, its pins facing east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(SXE_CHANNEL_WIDTH)

# Find the strip macros by wrapper instance and bank
proc strip_macros {block strip} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [string match "*u_${strip}_sram*" $name]} {
      if {![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        utl::error FLW 911 "$name: no bank index in the instance name"
      }
      dict set found $bank $inst
    }
  }
  if {[dict size $found] != 4} {
    utl::error FLW 912 "found [dict size $found] $strip strip macros, expected 4"
  }
  set ordered {}
  foreach bank [lsort -integer [dict keys $found]] {
    lappend ordered [dict get $found $bank]
  }
  return $ordered
}

set strip [concat [strip_macros $block left] [strip_macros $block hist]]
set strip_width [expr {double([[[lindex $strip 0] getMaster] getWidth]) / $dbu}]
set pair_width [expr {2 * $strip_width + $channel}]

# Spread the four pairs flush with both core edges. Rows between two pairs need
# a full channel width, or else the pairs of one strip abut back to back and
# the spare width goes between the strips.
set core_width [expr {$core_right - $core_left}]
set spare [expr {$core_width - 4 * $pair_width}]
if {$spare < 0} {
  utl::error FLW 913 "core is [format %.2f $core_width] um wide, the macro row needs [format %.2f [expr {4 * $pair_width}]] um"
}
set strip_gap [expr {$spare / 3.0}]
set middle_gap $strip_gap
if {$strip_gap < $channel} {
  set strip_gap 0.0
  set middle_gap $spare
}
if {$middle_gap < $channel} {
  utl::warn FLW 916 "only [format %.2f $middle_gap] um between the strips, under one channel"
}

# Place the strip macros
set x $core_left
set pair 0
foreach {first second} $strip {
  place_macro -macro_name [$first getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $strip_width + $channel}]
  place_macro -macro_name [$second getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $strip_width + ($pair == 1 ? $middle_gap : $strip_gap)}]
  incr pair
}

# Place the field macro flush with the north edge, one channel west of centre
set field {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_field_sram*" [$inst getName]]} {
    lappend field $inst
  }
}
if {[llength $field] != 1} {
  utl::error FLW 914 "found [llength $field] field macros, expected 1"
}
set field [lindex $field 0]
set field_width [expr {double([[$field getMaster] getWidth]) / $dbu}]
set field_height [expr {double([[$field getMaster] getHeight]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2.0}]
set field_x [expr {$centre - $channel - $field_width}]
set field_y [expr {$core_top - $field_height}]
place_macro -macro_name [$field getName] -location [list $field_x $field_y] -orientation MY

# place_macro snaps the pins onto their M4 tracks, which can lift the macro
# past the core edge. Move it down one track if so.
if {[[$field getBBox] yMax] > [$core yMax]} {
  set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
  place_macro -macro_name [$field getName] -location [list $field_x [expr {$field_y - $track}]] -orientation MY
}

# Fix every macro so that the macro placer leaves them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 915 [format "%-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
