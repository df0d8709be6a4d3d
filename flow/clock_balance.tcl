# Clock balance between clk and ctl_clk

# ctl_clk has its own port and a small tree, so it arrives well before clk at
# the registers, while the two clocks form one timing domain. Delay buffers go
# in front of the ctl_clk tree, next to its port, until the mean arrivals at
# the registers match within half a buffer.

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 971 "$clock reaches no register"
  }
  return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set port [$block findBTerm ctl_clk]
set port_box [$port getBBox]
set location [list [expr {double([$port_box xMin]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([$port_box yMin]) / [$block getDbUnitsPerMicron] - 4.0}]]
set delay_cell $::env(SXE_CLOCK_DELAY_CELL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gap [expr {[mean_register_arrival clk] - [mean_register_arrival ctl_clk]}]
utl::info FLW 972 [format "clock balance: clk %.1f ps, ctl_clk %.1f ps at the registers" [mean_register_arrival clk] [mean_register_arrival ctl_clk]]
set stage 20.0
set index 0
while {$gap > $stage / 2 && $index < 20} {
  set net [$port getNet]
  insert_buffer -buffer_cell $delay_cell -net [$net getName] -location $location \
    -buffer_name ctl_clk_delay_$index -net_name ctl_clk_delayed_$index
  estimate_parasitics -placement
  set next [expr {[mean_register_arrival clk] - [mean_register_arrival ctl_clk]}]
  set stage [expr {max($gap - $next, 1.0)}]
  set gap $next
  incr index
}
utl::info FLW 973 [format "clock balance: %d delay buffers on ctl_clk, clk %.1f ps, ctl_clk %.1f ps" $index \
  [mean_register_arrival clk] [mean_register_arrival ctl_clk]]
