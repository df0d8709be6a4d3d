# Standalone constraints read back

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(SXE_READBACK_NETLIST)
link_design sxe
foreach corner $corners {
  read_spef -corner $corner $::env(SXE_READBACK_SPEF)
}

# Read the constraints and stop at any message
# A constraint that matches nothing is only a warning in sta, so every
# message while the file is read counts as a failure.
puts "readback: reading $::env(SXE_READBACK_SDC)"
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SXE_READBACK_SDC)} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  puts "readback: FAIL: $message $messages"
  exit 1
}

# Report the worst slack
set setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "readback: setup $setup ps, hold $hold ps"
