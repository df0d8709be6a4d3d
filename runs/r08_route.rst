Run r08: clock tree and global route on the placed r07 logic
============================================================

Commit 1ff23a2, whose RTL is that of run r07, was taken with ``make final``
on 8 threads in a clean worktree, with the clock-tree settings of run r06.

Clock tree
----------

The stall registers went beside the gates they enable, and ``ctl_clk`` was
delayed to meet ``clk``::

  [INFO FLW-0952] u_lanes.u_arbiter.stall$_DFF_P_         18 gates, moved   19.5 um to  128.09   93.28
  [INFO FLW-0973] clock balance: 8 delay buffers on ctl_clk, clk 498.1 ps, ctl_clk 511.6 ps
  cts before repair: slow setup WNS   -126.1 TNS    -7746.6  hold WNS   -63.9 TNS -10461.2 ps
  [INFO RSZ-0032] Inserted 4829 hold buffers.
  cts after repair: slow setup WNS    -18.8 TNS      -37.5  hold WNS    25.1 TNS      0.0 ps
  cts after repair: fast setup WNS    111.6 TNS        0.0  hold WNS    10.5 TNS      0.0 ps

Insertion stays near 500 ps on both clocks, against caps of 350 and 420 ps.
Run r09 breaks that delay down.

Global route
------------

Global routing converged with no overflow::

  Total          4573899        891149           19.48%             0 /  0 /  0
  global route: slow setup WNS    -39.6 TNS     -113.1  hold WNS    26.9 TNS      0.0 ps
  global route: fast setup WNS    112.3 TNS        0.0  hold WNS   -17.0 TNS    -26.0 ps

The four setup misses end in the filters' horizontal stage
(``u_lanes.g_lane[2].g_filter[1].u_bilinear.rows[12]``). The hold misses at
the fast corner are scan paths into ``u_hist_in.beat[*]/SI``, which the
repair at global route left at -18 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS and TNS, slow (ps)
     - Hold WNS, slow and fast (ps)
     - Overflow
   * - Placement, ideal clocks (r07)
     - -0.2 and -0.2
     - -7.1
     -
   * - Clock tree, after repair
     - -18.8 and -37.5
     - 25.1 and 10.5
     -
   * - Global route, after repair
     - -39.6 and -113.1
     - 26.9 and -17.0
     - 0
   * - Run r06 at global route, older RTL
     - -58.7 and -484
     - 28.3 and 1.4
     - 0

Detailed route
--------------

The detailed router's first pass ended with 23,146 violations after 30
minutes on 8 threads (run r06: 21,069), and the first repair pass was at
16,914 when this record was written, about 30 minutes a pass::

  [INFO DRT-0199]   Number of violations = 23146.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0   1052      0    212      0    134      0     26      0      6      0      0
  Metal Spacing      142    522      0   1374      0    458      0    177      0     44      0      4
  Recheck             23   4333      0   2673      0    608      0     99      0     16      0      0
  Short                0   1856     71    476     11    328     27    100      4     51      1      3
  eolKeepOut           0   6291      0    753      0    585      0    135      0     27      0      0

Two thirds of the markers are on M2 and M3, while global routing used only
19.5% of the resources and M7 carries 2,816 um of 511,503 um of wire. The
markers come from pin access in dense rows, not from a lack of tracks, so the
next route should spread the densest logic (the filters and captures in the
macro channels) with cell padding or a lower local density at placement, and
check the global router's layer adjustments on M2 and M3 against the
detailed router's use. The run did not finish in this session, so it gives
no routed database, GDS or sign-off figure.
