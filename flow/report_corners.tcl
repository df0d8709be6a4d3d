# Slack at each corner

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    puts [format "%s: %-4s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %8.1f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
