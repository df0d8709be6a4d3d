# Final timing at each corner

# The final report reads the extracted parasitics once, for every corner
# together, which left fast-corner hold a few ps off sign-off's. Read them
# for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(SXE_FLOW_DIR)/report_corners.tcl
report_corners "final"
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_checks -path_delay min -scenes fast
