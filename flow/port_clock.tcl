# Clock arrival at the port registers, clock insertion, and the ECO's moves
# of clock pins up their branches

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

# Clock pin moves of the current round, so that a round that makes the
# latest arrival worse can be undone, and the loads that each net gained
set ::sxe_moves {}
proc sxe_move {iterm net} {
  lappend ::sxe_moves [list $iterm [$iterm getNet]]
  $iterm disconnect
  $iterm connect $net
}
proc sxe_net_loads_added {net} {
  set count 0
  foreach move $::sxe_moves {
    if {[[lindex $move 0] getNet] eq $net} {
      incr count
    }
  }
  return $count
}
proc sxe_undo_moves {} {
  foreach move [lreverse $::sxe_moves] {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $::sxe_moves]
  set ::sxe_moves {}
  return $count
}

# Lift the buffer that clocks a late register up its own branch
# The input of the buffer that drives the register's clock pin moves to a net
# higher in the same branch: it climbs through buffers only, so it never
# leaves the branch or passes a clock gate, and the clock gate's output is the
# highest net it can reach. value is the register's figure (offset from the
# mean, or arrival), and the estimate for a net subtracts the buffer delays
# skipped; the wire that the new connection adds is left out, so the ECO
# measures again after routing. It takes the lowest net whose estimate is
# within the target, else the one with the least estimate, and returns the
# buffer's name, or nothing when no net helps by 5 ps or more. Every register
# on the buffer's net moves with it.
proc sxe_lift_buffer {pin value target label {apply 1} {floor ""}} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set buffer [sxe_driver [$iterm getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    utl::warn FLW 974 "$label: [get_full_name $pin] has no buffer above it to lift"
    return ""
  }
  set inst [$buffer getInst]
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
    if {$level > 0} {
      set late [sxe_pin_late "[$up getName]/[[$driver getMTerm] getName]"]
      set estimate [expr {$value - ($base - $late)}]
      if {$floor ne "" && $estimate < $floor} {
        break
      }
      if {$best eq "" || abs($estimate) < abs([lindex $best 1])} {
        set best [list $net $estimate]
      }
      if {$choice eq "" && $estimate <= $target} {
        set choice [list $net $estimate]
      }
    }
    if {![string match BUF* [[$up getMaster] getName]]} {
      break
    }
    set net [[$up findITerm A] getNet]
  }
  if {$choice eq ""} {
    set choice $best
  }
  if {$choice eq "" || [lindex $choice 1] > $value - 5} {
    utl::warn FLW 974 "$label: no net above [$inst getName] brings [get_full_name $pin] earlier"
    return ""
  }
  lassign $choice net estimate
  utl::info FLW 973 [format "%s: %s at %.1f ps: %s input from %s to %s, estimated %.1f ps" \
    $label [get_full_name $pin] $value [$inst getName] [$from getName] [$net getName] $estimate]
  if {$apply} {
    sxe_move $input $net
  }
  return [$inst getName]
}

# Port registers later than the threshold after their clock's mean, aiming
# at the target; early ones are reported, not moved
proc sxe_port_clock_fix {corner threshold target {apply 1} {floor ""}} {
  set lifted {}
  foreach entry [sxe_port_offsets $corner] {
    lassign $entry offset clock pin
    if {$offset <= $threshold} {
      break
    }
    set driver [sxe_driver [[lindex [sta::sta_to_db_pin $pin] 0] getNet]]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $lifted} {
      continue
    }
    set name [sxe_lift_buffer $pin $offset $target "port clock" $apply $floor]
    if {$name ne ""} {
      lappend lifted $name
      if {$apply} {
        lappend ::sxe_checks [list [lindex $::sxe_moves end] pin $pin [get_property $pin arrival_max_rise]]
      }
    }
  }
  return $lifted
}

# Registers of a clock whose late arrival passes the threshold, aiming at
# the target
proc sxe_late_clock_fix {clock threshold target {apply 1}} {
  set late {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $threshold} {
      lappend late [list $arrival $pin]
    }
  }
  set lifted {}
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry arrival pin
    set driver [sxe_driver [[lindex [sta::sta_to_db_pin $pin] 0] getNet]]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $lifted} {
      continue
    }
    set name [sxe_lift_buffer $pin $arrival $target "late clock" $apply]
    if {$name ne ""} {
      lappend lifted $name
      lappend ::sxe_checks [list [lindex $::sxe_moves end] pin $pin $arrival]
    }
  }
  return $lifted
}

# Insertion delay of a clock at one corner: {count min mean max pin} of the
# late rising arrival at register clock pins, as the clock report takes it
proc sxe_insertion {clock} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    lappend values [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [llength $values] [lindex $values 0 0] [expr {$sum / [llength $values]}] {*}[lindex $values end]]
}

proc sxe_insertion_report {stage clock} {
  lassign [sxe_insertion $clock] count low mean high pin
  utl::info FLW 975 [format "%s: %s insertion min %.1f mean %.1f max %.1f ps over %d registers, latest %s" \
    $stage $clock $low $mean $high $count $pin]
}

# Latest register clock arrival below a clock gate, through buffers
proc sxe_gate_latest {inst} {
  set latest 0.0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      } elseif {[$master isBlock] || [sxe_cell_kind $sink] eq "register"} {
        set arrival [sxe_pin_late "[$sink getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

# Padding buffers above a clock gate
# The tree builder pads the clock of a gate whose branch it expects to be
# short with its delay buffers (delaybuf_*). A padding chain is a run of
# them in which each drives only the next one, clock gates' clock pins, or
# other buffers that lead only to clock gates. The chain is listed from the
# gate upwards. In run r16 both lane gates of capture bank [1][1] hang on
# one padding buffer's net, so a load count of one would miss them, and in
# run r23 the padding buffer of the latest lane gate also fed a second
# padding buffer, which stopped a chain that allowed gates alone. The tree's
# own buffers above it can drive gates alone too, so the name tells them
# apart.
proc sxe_padding_only {net skip} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {$sink eq $skip} {
      continue
    }
    if {[sxe_cell_kind $sink] eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[string match BUF* [[$sink getMaster] getName]]} {
      set below [[$sink findITerm Y] getNet]
      if {$below ne "NULL" && [sxe_padding_only $below ""]} {
        continue
      }
    }
    return 0
  }
  return 1
}

proc sxe_padding_chain {gate} {
  set chain {}
  set below ""
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [sxe_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || ![string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    if {![sxe_padding_only $net $below]} {
      break
    }
    set below [$driver getInst]
    lappend chain $below
    set net [[$below findITerm A] getNet]
  }
  return $chain
}

# Take clock gates off padding buffers where their branch ends late
# Splitting leaf nets at the macro row after the tree lengthens some branches
# that the tree builder padded: in run r16 the two lane gates of capture bank
# [1][1] sat below two padding buffers and their registers were the latest in
# the block, 394 ps at SS against the 350 ps cap. A gate whose latest
# register is later than the threshold has its clock pin moved up its padding
# chain, to the lowest net whose estimate is within the target, else to the
# chain's top. The estimate takes the wire to the gate as it is now.
proc sxe_gate_lift {inst latest target} {
  set chain [sxe_padding_chain $inst]
  set clock [$inst findITerm CLK]
  set from [$clock getNet]
  set driver [sxe_driver $from]
  if {$driver eq "NULL"} {
    return 0
  }
  set base [sxe_pin_late "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]

  set choice ""
  set best ""
  foreach buffer $chain {
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm A] getNet]
    set up [sxe_driver $net]
    if {$up eq "NULL"} {
      break
    }
    set late [sxe_pin_late "[[$up getInst] getName]/[[$up getMTerm] getName]"]
    set estimate [expr {$latest - ($base - $late)}]
    if {$best eq "" || $estimate < [lindex $best 1]} {
      set best [list $net $estimate]
    }
    if {$estimate <= $target} {
      set choice [list $net $estimate]
      break
    }
  }
  if {$choice eq ""} {
    set choice $best
  }
  if {$choice eq "" || [lindex $choice 1] > $latest - 5} {
    return 0
  }
  lassign $choice net estimate
  utl::info FLW 976 [format "gate lift: %s latest %.1f ps, padding {%s}: clock from %s to %s, estimated %.1f ps" \
    [$inst getName] $latest [join [lmap buffer $chain {$buffer getName}] " "] [$from getName] [$net getName] $estimate]
  sxe_move $clock $net
  return 1
}

# Lift the clock gates whose latest register is later than the threshold
proc sxe_gate_lifts {threshold target} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[sxe_cell_kind $inst] eq "gate"} {
      lappend gates [list [sxe_gate_latest $inst] $inst]
    }
  }
  set lifted 0
  foreach entry [lsort -real -decreasing -index 0 $gates] {
    lassign $entry latest inst
    if {$latest <= $threshold} {
      break
    }
    if {[sxe_gate_lift $inst $latest $target]} {
      incr lifted
      lappend ::sxe_checks [list [lindex $::sxe_moves end] gate $inst $latest]
    }
  }
  return $lifted
}

# Route the block globally and time it on those parasitics
# A second full global route in one session reads the clock later than the
# first: on run r23's global-route database a first route read the latest
# register at 361.0 ps and a second one of the same database 373.6 ps. Run
# r18's clock stage read 343.7 ps after an incremental route of its moves
# and 413.0 ps on a second full route, which was taken then for the true
# figure. With sxe_route_incremental set, the caller holds an incremental
# route open, and each call routes only the nets that changed since the
# last one.
set ::sxe_route_args {}
set ::sxe_route_incremental 0
proc sxe_clock_route {} {
  if {$::sxe_route_incremental} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    global_route {*}$::sxe_route_args
    estimate_parasitics -global_routing
  }
}

# Keep the moves of a round that brought their register or gate at least
# 3 ps earlier, on a fresh global route, and undo the others
proc sxe_check_moves {} {
  set useless {}
  set useful {}
  foreach check $::sxe_checks {
    lassign $check move kind object before
    if {$kind eq "gate"} {
      set now [sxe_gate_latest $object]
    } else {
      set now [get_property $object arrival_max_rise]
    }
    if {$now > $before - 3} {
      lappend useless $move
    } else {
      lappend useful $move
    }
  }
  if {[llength $useless]} {
    set ::sxe_moves $useless
    sxe_undo_moves
    sxe_clock_route
  }
  set ::sxe_moves $useful
  set ::sxe_checks {}
  return [list [llength $useful] [llength $useless]]
}

# Remove the buffers that the kept moves left without a load, from the
# bottom up
proc sxe_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set names {}
  foreach move $::sxe_kept_moves {
    set net [lindex $move 1]
    set driver [sxe_driver $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 \
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend names [[$driver getInst] getName]
    }
  }
  set names [lsort -unique $names]
  set removed 0
  while {[llength $names]} {
    set buffer [$block findInst [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$buffer eq "NULL"} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    if {$input eq "NULL"} {
      continue
    }
    set up [sxe_driver $input]
    if {$up ne "NULL" && [string match BUF* [[[$up getInst] getMaster] getName]] \
        && [llength [$input getITerms]] == 1} {
      lappend names [[$up getInst] getName]
    }
  }
  utl::info FLW 977 "$removed clock buffers without a load removed"
  return $removed
}

# Each round of lifts is judged on a global route of the clock
# A lift's estimate leaves out the wire that the new connection adds and the
# load that it puts on the higher net. In run r21 the leaf lifts moved four
# spare flops' split buffers onto one net of clk's tree with estimates of
# 272 to 277 ps, and after the leaf and port rounds the latest register was
# a spare flop below that net at 398.8 ps, against 364.2 ps after the gate
# lifts. A lift that does not bring its own register or gate 3 ps earlier
# is undone, and if the latest register of clk is then later than before
# the round by more than the tolerance, the whole round is.
proc sxe_judge_round {label before {stage cts} {tolerance 0}} {
  sxe_clock_route
  lassign [sxe_check_moves] kept undone
  set after [lindex [sxe_insertion clk] 3]
  if {$after > $before + $tolerance} {
    set undone [expr {$undone + [sxe_undo_moves]}]
    set kept 0
    sxe_clock_route
    utl::info FLW 979 [format "%s: %s undone, the latest register read %.1f ps after them against %.1f ps before" \
      $stage $label $after $before]
  }
  utl::info FLW 978 "$stage: $kept $label kept and $undone undone"
  lappend ::sxe_kept_moves {*}$::sxe_moves
  set ::sxe_moves {}
  set ::sxe_checks {}
  return $kept
}
