# Global placement gate

# SXE_GATE_MODE names the mode (func or shift), and SXE_GATE_DB may name a
# database other than the flow's 3_3_place_gp.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(SXE_GATE_MODE)
set database [expr {[info exists ::env(SXE_GATE_DB)] ? $::env(SXE_GATE_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set sdc [dict get [dict create func $::env(SXE_FUNC_SDC) shift $::env(SXE_SHIFT_SDC)] $mode]
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# True where two boxes share area, not just an edge
proc boxes_overlap {a b} {
  expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

# Read the constraints and catch every warning
puts "gpl check: $mode mode, $sdc on $database"
utl::teeStringBegin
set status [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$status} {
  fail "$sdc does not read: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "$sdc: $line"
  }
}

# Look for endpoints and ports without constraints, in either mode. The shift
# constraints leave scan_en free, so every flop behind a clock gate has its
# clock there too.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]
foreach line [split $log "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}
report_worst_slack -max
report_tns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# Check every macro: fixed, inside the core, on the grid, overlapping nothing
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name at $x $y is off the manufacturing grid"
  }
  foreach other $macros {
    if {[$other getId] > [$inst getId] && [boxes_overlap [$other getBBox] $box]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap [$row getBBox] $box]} {
      fail "row [$row getName] runs under $name"
      break
    }
  }
}

# Check supply pins: each on a net of its kind, and each macro's own rails
# reached by vias from the M5 straps
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins off their nets"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias [list [$shape getTechVia] [$shape getBlockVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set landed 0
    foreach via $vias {
      lassign $via tech_via block_via x0 y0 x1 y1
      set bottom [expr {$tech_via ne "NULL" ? [$tech_via getBottomLayer] : [$block_via getBottomLayer]}]
      if {[$bottom getName] eq "M4" && $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        incr landed
      }
    }
    if {!$landed} {
      fail "[$inst getName]: no $net_name via lands on its M4 rails"
    } else {
      puts "gpl check: [$inst getName] $net_name rails reached by $landed vias"
    }
  }
}

if {$failures} {
  puts "gpl check: $failures failures"
  exit 1
}
puts "gpl check: PASS"
