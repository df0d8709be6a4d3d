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

Detailed routing started at 05:05 and was still running when this record
was written. Its first pass grew to 12,325 violations at 80%. No routed
database, GDS or sign-off figure comes from this run yet.
