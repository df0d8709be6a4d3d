# Clock insertion, skew and slew report

# One session judges one mode at one corner, from the final database and its
# extracted parasitics. The verdict is the last line, and any file or figure
# that can't be read fails the session.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(SXE_CLOCK_MODE)
set corner $::env(CORNERS)
set database $::env(SXE_CLOCK_DB)
set parasitics $::env(SXE_CLOCK_SPEF)
set caps $::env(SXE_CLOCK_CAPS)
set sdc [dict get [dict create func $::env(SXE_FUNC_SDC) shift $::env(SXE_SHIFT_SDC)] $mode]
if {[info exists ::env(SXE_CLOCK_SDC)]} {
  set sdc $::env(SXE_CLOCK_SDC)
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc finish {} {
  global failures mode corner
  if {$failures} {
    puts "clock report: $mode $corner: $failures failures"
    puts "clock report: FAIL"
    exit 1
  }
  puts "clock report: PASS"
  exit 0
}

# Read the layout, its parasitics and the constraints
puts "clock report: $mode mode at the $corner corner, $database"
foreach file [list $database $parasitics $sdc] {
  if {![file readable $file]} {
    fail "can't read $file"
    finish
  }
}
read_db $database

# Record every clock-path slew limit that the constraints set
rename set_max_transition sxe_set_max_transition
set ::clock_slew_limits {}
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sxe_set_max_transition {*}$args]
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
  finish
}
if {[catch {read_spef $parasitics} message]} {
  fail "$parasitics does not read: $message"
  finish
}
set_propagated_clock [all_clocks]

# Open the clock gates for the measurement
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the gated registers would show no clock. The tree is the same.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Gather the late arrival of the rising edge at every register clock pin
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    if {$unclocked <= 10} {
      fail "[get_full_name $pin] has [llength $clocks] clocks"
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "[get_full_name $pin]: no arrival ($arrival)"
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list $arrival [get_full_name $pin]]
}
if {$unclocked > 10} {
  fail "[expr {$unclocked - 10}] more register clock pins without exactly one clock"
}

# Judge insertion delay against each clock's cap
dict for {clock cap} $caps {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set count [llength $sorted]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / $count}]
  set skew [expr {$high - $low}]
  set verdict [expr {$high <= $cap ? "ok" : "over"}]
  puts [format "clock report: %-8s %6d registers  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps  cap %4.0f ps  %s" \
    $clock $count $low $mean $high $skew $cap $verdict]
  puts "clock report: $clock earliest $low_pin"
  puts "clock report: $clock latest $high_pin"
  if {$verdict ne "ok"} {
    fail "$clock insertion [format %.1f $high] ps over its cap of $cap ps at $high_pin"
  }
}

# Report the clock arrival at the clock gates
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "[$inst getName]/CLK: no arrival ($arrival)"
      continue
    }
    lappend gates $arrival
  }
}
if {[llength $gates]} {
  set gates [lsort -real $gates]
  puts [format "clock report: %d clock gates, arrival at CLK min %.1f  median %.1f  max %.1f ps" \
    [llength $gates] [lindex $gates 0] [lindex $gates [expr {[llength $gates] / 2}]] [lindex $gates end]]
}

# Report the SRAM clock pins beside the registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/clk"]
  if {$pin eq ""} {
    fail "[$inst getName]/clk not found"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "[$inst getName]/clk: no arrival ($arrival)"
    continue
  }
  puts [format "clock report: SRAM %-40s clock arrival %6.1f ps" [$inst getName] $arrival]
}

# Follow a clock from its port through buffers, inverters and clock gates,
# and return every pin on the way, sinks included
proc clock_tree_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [[$iterm getMTerm] getName]
      lappend pins "[$inst getName]/$input"
      set output ""
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output Y
      } elseif {[string match ICG* $master] && $input eq "CLK"} {
        set output GCLK
      }
      if {$output ne ""} {
        lappend pins "[$inst getName]/$output"
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $pins
}

# Judge the slew at every clock-tree pin against each clock-path limit
foreach limit $::clock_slew_limits {
  set value ""
  set clocks {}
  foreach word $limit {
    if {[string is double -strict $word] && $value eq ""} {
      set value $word
    } elseif {[string match "-*" $word]} {
      continue
    } else {
      set clocks [concat $clocks [get_clocks -quiet $word]]
    }
  }
  if {$value eq "" || ![llength $clocks]} {
    fail "can't read the clock-path slew limit '$limit'"
    continue
  }
  foreach clock $clocks {
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      fail "[get_name $clock] has no source pin"
      continue
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach source $sources {
      foreach name [clock_tree_pins [get_full_name $source]] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          fail "clock-tree pin $name not found"
          continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
          fail "$name: no slew ($slew)"
          continue
        }
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {$slew > $value} {
          incr over
          if {$over <= 10} {
            fail "[get_name $clock] slew [format %.1f $slew] ps at $name, over $value ps"
          }
        }
      }
    }
    puts [format "clock report: %-8s slew at %d clock-tree pins, worst %.1f ps at %s, limit %s ps, %d over" \
      [get_name $clock] $count $worst $worst_pin $value $over]
  }
}
if {![llength $::clock_slew_limits]} {
  puts "clock report: $sdc sets no clock-path slew limit"
}

finish
