# Before global route
#
# The repair at global route aims SXE_GRT_HOLD_MARGIN ps over hold, more
# than the earlier stages' HOLD_SLACK_MARGIN: run r21's fast-corner hold
# fell from 14.9 ps at global route to 2.2 ps at sign-off's FF corner, with
# extracted parasitics and sign-off's 5% OCV. In a trial of this flow on run
# r21's placement, 20 ps found 1,185 endpoints under the margin and ended at
# 18.0 ps at the fast corner with 259 hold buffers.
set ::env(HOLD_SLACK_MARGIN) $::env(SXE_GRT_HOLD_MARGIN)
utl::info FLW 968 "global route: hold margin of the repair $::env(HOLD_SLACK_MARGIN) ps"

# Lock the clock tree's cells through the repair
# The legalization after each repair would otherwise move them, as it did
# at the clock stage of run r18, where the latest register came out 18 ps
# later for it.
set ::sxe_clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::sxe_clock_cells $inst
  }
}
utl::info FLW 966 "global route: [llength $::sxe_clock_cells] clock tree cells locked"
