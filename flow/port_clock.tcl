# Clock arrival at the port registers

# The port budgets count from the mean clock arrival of all registers
# (constraints, port budgets), so a register on a port path whose clock
# arrives far from that mean eats into its port's budget. Sign-off holds each
# one within 5% of the period of the mean at every corner. These procedures
# measure that spread in a flow session and move a late register's clock pin
# up its own gated branch.

# Registers on port paths: those whose data inputs a data input port reaches
# through logic, and those that reach an output port through logic. Clock
# ports and scan_en, which the functional mode holds by case analysis, are
# left out. Names are kept without the database's escapes, as the timer gives
# them. A register is a cell with a CLK pin other than a clock gate; the
# walk stops at registers, clock gates and macros.
proc sxe_cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  return logic
}

proc sxe_port_registers {{held scan_en}} {
  set block [ord::get_db_block]
  set skip $held
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set registers [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skip || [$net isSpecial]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [sxe_cell_kind $inst] {
        register {
          dict set registers [string map {\\ {}} [$inst getName]] 1
        }
        logic {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend forward [$out getNet]
            }
          }
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [sxe_cell_kind $inst] {
        register {
          dict set registers [string map {\\ {}} [$inst getName]] 1
        }
        logic {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend backward [$in getNet]
            }
          }
        }
      }
    }
  }
  return $registers
}

# {clock {pin latency}} at one corner, in ps, midway between early and late
# as the port budgets measure it (the constraints source sign-off's
# procedure for it, which this reads). The pins are the timer's objects.
proc sxe_register_latencies {corner} {
  set result [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set result $clock $pin [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  return $result
}

# Each port register's offset from its clock's mean, in ps:
# a list of {offset clock pin}, the latest first
proc sxe_port_offsets {corner} {
  set registers [sxe_port_registers]
  set latencies [sxe_register_latencies $corner]
  set offsets {}
  set ::sxe_port_means [dict create]
  dict for {clock pins} $latencies {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set ::sxe_port_means $clock $mean
    dict for {pin latency} $pins {
      if {[dict exists $registers [get_full_name [$pin instance]]]} {
        lappend offsets [list [expr {$latency - $mean}] $clock $pin]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $offsets]
}

proc sxe_port_window {} {
  return [expr {0.05 * [get_property [lindex [all_clocks] 0] period]}]
}

proc sxe_port_clock_report {stage {corner slow}} {
  set offsets [sxe_port_offsets $corner]
  set window [sxe_port_window]
  set over 0
  foreach entry $offsets {
    if {abs([lindex $entry 0]) > $window} {
      incr over
    }
  }
  dict for {clock mean} $::sxe_port_means {
    utl::info FLW 970 [format "%s: %s mean register clock latency %.1f ps at %s" $stage $clock $mean $corner]
  }
  utl::info FLW 971 [format "%s: %d port registers, %d more than %.2f ps from their clock's mean" \
    $stage [llength $offsets] $over $window]
  foreach entry [lrange $offsets 0 4] {
    lassign $entry offset clock pin
    utl::info FLW 972 [format "%s: late  %+7.1f ps %s %s" $stage $offset $clock [get_full_name $pin]]
  }
  foreach entry [lrange [lreverse $offsets] 0 1] {
    lassign $entry offset clock pin
    utl::info FLW 972 [format "%s: early %+7.1f ps %s %s" $stage $offset $clock [get_full_name $pin]]
  }
  return $offsets
}

# Late arrival of a pin given by its database name, in ps
proc sxe_pin_late {name} {
  return [expr {[get_property [get_pins $name] arrival_max_rise]}]
}

proc sxe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Lift the leaf buffer of each late port register up its own branch
# A port register that arrives late sits below one buffer level too many: in
# run r16 a leaf net split at the macro row (flow/cts_repair.tcl) put a split
# buffer under a leaf buffer on the far side of a macro, 87 ps after the mean.
# The input of the buffer that drives the register moves to a net higher in
# the same branch: it climbs through buffers only, so it never leaves the
# branch or passes a clock gate, and the clock gate's output is the highest
# net it can reach. Only registers later than the threshold move; each takes
# the lowest net whose estimated offset is within the target, else the one
# nearest the mean. Every register on the buffer's net moves with it. Early
# registers are reported, not moved. The estimate leaves out the wire that
# the new connection adds, so the ECO measures again after routing.
proc sxe_port_clock_fix {corner threshold target {apply 1}} {
  set lifted {}
  set offsets [sxe_port_offsets $corner]
  foreach entry $offsets {
    lassign $entry offset clock pin
    if {$offset <= $threshold} {
      break
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set buffer [sxe_driver [$iterm getNet]]
    if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
      utl::warn FLW 974 "port clock: [get_full_name $pin] has no buffer above it to lift"
      continue
    }
    set inst [$buffer getInst]
    if {[$inst getName] in $lifted} {
      continue
    }
    set input [$inst findITerm A]
    set from [$input getNet]
    set base [sxe_pin_late "[$inst getName]/A"]
    set choice ""
    set best ""
    set net $from
    for {set level 0} {$level < 4} {incr level} {
      set driver [sxe_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set up [$driver getInst]
      set master [[$up getMaster] getName]
      if {$level > 0} {
        set late [sxe_pin_late "[$up getName]/[[$driver getMTerm] getName]"]
        set estimate [expr {$offset - ($base - $late)}]
        if {$best eq "" || abs($estimate) < abs([lindex $best 1])} {
          set best [list $net $estimate]
        }
        if {$choice eq "" && abs($estimate) <= $target} {
          set choice [list $net $estimate]
        }
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$up findITerm A] getNet]
    }
    if {$choice eq ""} {
      set choice $best
    }
    if {$choice eq "" || [lindex $choice 1] > $offset - 5} {
      utl::warn FLW 974 "port clock: no net above [$inst getName] brings [get_full_name $pin] nearer the mean"
      continue
    }
    lassign $choice net estimate
    utl::info FLW 973 [format "port clock: %s at %+.1f ps: %s input from %s to %s, estimated %+.1f ps" \
      [get_full_name $pin] $offset [$inst getName] [$from getName] [$net getName] $estimate]
    if {$apply} {
      $input disconnect
      $input connect $net
    }
    lappend lifted [$inst getName]
  }
  return $lifted
}
