# Scan flop swap

# OpenROAD's scan_replace fails on ASAP7, so every DFFHQN is rebuilt here as the
# SDFH of the same drive. SE joins scan_en, and SI loops back to the flop's own
# QN until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_enable [$scan_enable_port getNet]

# Collect the plain flops first, since the loop below rebuilds instances
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Rebuild each flop on its scan twin
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    utl::error FLW 902 "$name: no scan twin for $master_name"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "$name: SDFHx${drive}_ASAP7_75t_$vt not in the libraries"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block "${name}_qn"]
    }
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}

utl::info FLW 904 "scan swap: $swapped flops now SDFH, SE on scan_en"
