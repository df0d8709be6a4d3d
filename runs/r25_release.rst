Run r25, release 1.5: run r23's layout rebuilt by one make signoff from an empty build folder
==============================================================================================

Run r25 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from
an empty build folder at commit d3918b3, started at 22:51 UTC. That commit
holds run r23's views, figures and pending rows, and its flow, RTL and
constraints are those of commit 50127a9, at which run r23 was built (commit
9a9758e reverted run r24's changes). Release 1.5 is the layout that both
runs built: ``6_final.def`` of runs r23 and r25 has the same MD5 sum
(``88179a688a12200eb8b8791e9258db6c``), so run r23's layout picture
(``runs/r23_final.png``) and its figures hold for this run.

Times on 12 threads, partly beside a sign-off run on run r23's layout and
the landing checks on 3 threads: the detailed route ended at 23:56 with 0
violations, as in run r23 (20,187 after the first iteration, 0 after the
ninth), the sign-off run at 00:21 and the project's checks at 00:33, 101
minutes in all.

The sign-off run in ``make signoff`` ended::

  SIGNOFF PASS sxe: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` found the built views equal to the committed ones, and
``record`` wrote the figures to ``runs/signoff.csv``, equal to the
committed file. The project's checks::

  clock report: clk        8154 registers  insertion min  221.3  mean  290.5  max  351.4 ps  skew  130.1 ps  cap  350 ps  over
  FAIL: clk insertion 351.4 ps over its cap of 350 ps at u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[1].first[2]$_DFF_P_/CLK
  x check: PASS
  scan compare: 32 of 32 chains shift as traced
  cell check: SLVT share 12.17% (limit 28%)
  cell check: gated share of the function's flops 98.46%
  power ratios: idle          1000 to 3000 (2000)            3.234    13.1%     15%
  power ratios: partial load  7608 to 22712 (15104)         14.178    57.2%     60%
  ok: spare clusters at every site, every cell within 19.6 um of one (pitch 20 um)
  floorplan check: PASS
  make signoff: FAIL

``make signoff`` fails on ``make clock-report`` alone, whose ``clk``
insertion of 351.4 ps at SS stands in the pending row
``clock_insertion_clk`` with its cause and the attempts made.
