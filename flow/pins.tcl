# Pin sides

# Streams enter on the west edge and leave on the east edge, beside the logic
# band above the macro row. Field tiles, the register interface, clocks and
# resets use the north edge. Scan pins sit on the south edge in the macro channels.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre [expr {($die_left + $die_right) / 2.0}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Measure the macro row and find its channels. A channel lies between a
# mirrored macro and the next one, where both pin edges face each other.
set strip {}
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*_sram*" [$inst getName]] && ![string match "*u_field_sram*" [$inst getName]]} {
    set box [$inst getBBox]
    lappend strip [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$inst getOrient]]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
  }
}
set strip [lsort -real -index 0 $strip]
set channels {}
foreach {first second} $strip {
  if {[lindex $first 2] ne "MY" || [lindex $second 2] ne "R0"} {
    utl::error FLW 921 "macro row is not in facing pairs"
  }
  lappend channels [list [expr {[lindex $first 1] + $halo_x}] [expr {[lindex $second 0] - $halo_x}]]
}

# Find the field macro's span
foreach inst [$block getInsts] {
  if {[string match "*u_field_sram*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set field_left [expr {double([$box xMin]) / $dbu}]
  }
}

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {low high} {
  format "%.3f-%.3f" $low $high
}

# Stream pins beside the logic band
set band_bottom [expr {$row_top + $halo_y}]
set_io_pin_constraint -region "left:[span $band_bottom $die_top]" \
  -pin_names [ports_matching $block {s_axis_left_* s_axis_hist_*}]
set_io_pin_constraint -region "right:[span $band_bottom $die_top]" \
  -pin_names [ports_matching $block {m_axis_left_* m_axis_right_*}]

# North edge: field tiles over the field macro, clocks and resets at the centre,
# the register interface east of them
set_io_pin_constraint -region "top:[span $field_left [expr {$centre - 3.0}]]" \
  -pin_names [ports_matching $block {s_axis_field_*}]
set_io_pin_constraint -region "top:[span [expr {$centre - 3.0}] [expr {$centre + 3.0}]]" \
  -pin_names {clk ctl_clk rst_n ctl_rst_n}
set_io_pin_constraint -region "top:[span [expr {$centre + 3.0}] [expr {$centre + 80.0}]]" \
  -pin_names [ports_matching $block {s_axil_*}]

# Scan pins: chains 0 to 7 in the westmost channel, and so on east. scan_en
# takes the channel nearest the centre on the west side.
set chains $::env(SXE_SCAN_CHAINS)
set per_channel [expr {int(ceil(double($chains) / [llength $channels]))}]
set index 0
foreach channel $channels {
  set names {}
  for {set chain [expr {$index * $per_channel}]} {$chain < min($chains, ($index + 1) * $per_channel)} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  if {$index == [llength $channels] / 2 - 1} {
    lappend names scan_en
  }
  set_io_pin_constraint -region "bottom:[span {*}$channel]" -pin_names $names
  incr index
}
utl::info FLW 922 "pins: [llength $channels] scan channels, $per_channel chains each"
