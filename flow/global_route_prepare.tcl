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
