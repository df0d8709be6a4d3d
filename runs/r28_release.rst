Run r28: release 1.6 rebuilt from an empty build folder
=======================================================

Run r28 is one ``make signoff NUM_CORES=11 SIGNOFF_FLAGS=--record`` from an
empty build folder at commit 57085e1, which holds the RTL of commit 1c66bee,
the flow of commits 4ba0452 and 2d9b960, run r27's views and no pending
list. It started at 04:13 UTC.

Times on 11 threads: synthesis done after 2 minutes, the placed database
after 19, the clock stage after 26, global route after 48, detailed route
after 79 (0 violations after 9 iterations), the routed base's GDS after 85,
and the threshold-voltage ECO's GDS after 91.

Every stage repeated run r27: the clock stage and global route printed the
same readings to the tenth of a ps, detailed route the same violation counts
in each iteration (19,975 to 0), the ECO swapped the same cell
(``_105261_``, AND3x1 RVT to LVT), and the ECO layout's ``6_final.def``
equals run r27's (md5 eb6f316b95eccc9906787ba21d73f426). The two runs'
``5_1_grt.odb`` files differ in their bytes although every reading
matches, so the comparison rests on the readings and the final DEF.

The sign-off run in ``make signoff`` judged the eco variant and ended::

  SIGNOFF PASS sxe: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` found the built views equal to the committed ones, and
``record`` wrote its figures to ``runs/signoff.csv`` (committed with this
record) instead of comparing them. The project's checks gave run r27's
figures::

  clock report: clk        8163 registers  insertion min  214.8  mean  287.2  max  329.6 ps  skew  114.9 ps  cap  350 ps  ok
  clock report: ctl_clk     122 registers  insertion min  283.2  mean  290.7  max  295.1 ps  skew   11.9 ps  cap  420 ps  ok
  x check: PASS
  scan compare: 32 of 32 chains shift as traced
  cell check: SLVT share 11.42% (limit 28%)
  cell check: gated share 97.32% with the spare flops (at least 90%)
  power ratios: idle          1000 to 3000 (2000)            3.251    13.1%     15%
  power ratios: partial load  7608 to 22712 (15104)         14.203    57.3%     60%
  ok: spare clusters at every site, every cell within 19.7 um of one (pitch 20 um)
  floorplan check: PASS
  make signoff: PASS

``make signoff`` ended at 06:13 UTC, 121 minutes after it started: the
views, the sign-off run and the checks took 30 minutes after the ECO
layout's GDS. Release 1.6 is the first release since 1.1 that is signed
off.
