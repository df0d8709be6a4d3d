# Scan chain stitching

# Chains are cut from the placed flops of each clock, west to east, and each
# one runs up its own column and back down, so that both ends lie near the
# scan pins on the south edge. ctl_clk flops get chains of their own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SXE_SCAN_CHAINS)
set limit $::env(SXE_SCAN_CHAIN_LIMIT)

# Trace a clock pin back to its port through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set domains [dict create clk {} ctl_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 931 "[$inst getName]: clock traces to '$port', not clk or ctl_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_flops [llength [dict get $domains clk]]
set control_flops [llength [dict get $domains ctl_clk]]
set control_chains [expr {$control_flops ? int(ceil(double($control_flops) / $limit)) : 0}]
set core_chains [expr {$chain_count - $control_chains}]
if {$core_flops > $core_chains * $limit} {
  utl::error FLW 932 "$core_flops clk flops do not fit $core_chains chains of $limit"
}

# Cut one clock's flops into columns of equal count, each a chain that climbs
# its west half and descends its east half
proc cut_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set column [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order {}
    set x_sum 0
    foreach flop [concat $up $down] {
      lappend order [lindex $flop 0]
      incr x_sum [lindex $flop 1]
    }
    lappend chains [list [expr {[llength $order] ? $x_sum / [llength $order] : 0}] $order]
  }
  return $chains
}

set chains [concat [cut_chains [dict get $domains clk] $core_chains] \
                   [cut_chains [dict get $domains ctl_clk] $control_chains]]
set chains [lsort -integer -index 0 $chains]

# Remove a tie cell once its net has no load left
proc drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitch scan_in[i] through chain i to scan_out[i]
set index 0
set longest 0
foreach chain $chains {
  set flops [lindex $chain 1]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 933 "scan_in\[$index\] or scan_out\[$index\] missing"
  }

  # End the chain on a flop whose QN drives no port, so that scan_out keeps a net of its own
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    set tail_net [[[lindex $flops $last] findITerm QN] getNet]
    if {![llength [$tail_net getBTerms]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $net
  }
  foreach flop $flops {
    set scan_in_pin [$flop findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set tie_net [$out_port getNet]
  $out_port disconnect
  drop_tie $tie_net
  $out_port connect $net

  set longest [expr {max($longest, [llength $flops])}]
  utl::info FLW 934 [format "scan chain %2d: %4d flops, mean x %8.2f um" $index [llength $flops] [expr {double([lindex $chain 0]) / $dbu}]]
  incr index
}
utl::info FLW 935 "scan stitch: $index chains, $core_flops clk flops in $core_chains, $control_flops ctl_clk flops in $control_chains, longest $longest"
