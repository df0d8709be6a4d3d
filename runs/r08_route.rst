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
16,914 when the session that started it ended. The same stage was taken
again from this run's global-route database (the sources were unchanged)
with the flow's settings on 8 threads. It ended clean after 86 minutes and
eight passes, at a peak of 26 GB::

  violations after each pass: 21069, 2378, 1429, 50, 7, 4, 6, 0
  Total wire length = 504347 um.
  Total wire length on LAYER M2 = 106126 um.   M3 167078   M4 87707
  Total wire length on LAYER M5 = 53969 um.    M6 85525    M7 3939
  (M1, M8 and M9 carry no signal wire)

The first pass's 21,069 markers were the router's own starting point, not
a sign of too few tracks: the second pass took them to 2,378. Fill, the
final report and the GDS followed (``make final-picture`` drew the
picture, cells only, filler in grey):

.. image:: r08_route.png

::

  final: slow setup WNS    -36.1 TNS     -145.0  hold WNS    20.9 TNS      0.0 ps
  final: fast setup WNS    121.5 TNS        0.0  hold WNS     4.1 TNS      0.0 ps

Whole sign-off
--------------

``signoff run signoff/sxe.toml -D flow=build/flow-be2 -j 4``, with the
configuration of commit e2f3e14, ran every group in both modes at the slow,
typical and fast corners::

  SIGNOFF FAIL sxe (not signed off): 23 passed; failed: rtl, structure, slack,
  clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=61896 die_area_um2=39508 core_area_um2=37763 cell_area_um2=9349.2
  wire_length_um=5.0435e+05 power_mw=62.265 setup_slack_ns=-0.036131 hold_slack_ns=0.004055

Passed: lock, placement, size, grid, design, equiv, lvs, crossings,
parasitics, corners, bench, power (62.3 mW on the workload at TT), coverage,
exceptions, constrained, sdc, routing, macros, ir (VDD 1.60%, VSS 2.15%
against 3%), gatesim, drc, mutants and goals. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and what follows
   * - ``rtl``
     - 3 of 8,009 registers unmatched: ``request_flag`` of each gather
     - Synthesis renamed the 192 early tile decode registers that feed them.
       Kept under their names from commit 600ca41.
   * - ``structure``
     - 15 unread inputs, 2 constant outputs
     - Reserved register bits and the response bit that OKAY and SLVERR
       share. Listed under ``[[allow]]`` from commit 7f56885.
   * - ``slack``
     - setup -36.1 ps at SS, 9 endpoints, -145 ps in all
     - ``sample_x`` to ``request_flag`` in the gather, and the filters'
       horizontal stage. Run r10's tree leaves -2.9 ps at global route.
   * - ``clocks``
     - clock-pin slew 140.8 ps at TT (147 pins over 60 ps); port skew
       47.3 ps against 47.05 ps (5 of 630 port registers)
     - This run's RVT tree; run r10 replaces it.
   * - ``electrical``
     - slew at every scan enable pin up to 342 ps against 320 ps
     - One port buffer drove all 8,000 SE pins. The ``scan_en`` tree of run
       r10 replaces it.
   * - ``record``
     - no row in ``runs/signoff.csv``
     - Recorded with ``--record`` on the layout that is handed off.

Project checks
--------------

The project's own checks ran on the same final database and SPEF (the
commands that ``make signoff`` runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``, func and shift, SS (the same tree in both)
     - ``clk`` insertion 401.7 to 511.6 ps (mean 455.0, skew 110.0) against
       350 ps; ``ctl_clk`` 454.6 to 481.0 ps against 420 ps: FAIL
   * - ``make clock-report``, func and shift, FF
     - ``clk`` 207.8 to 296.1 ps, ``ctl_clk`` 234.7 to 248.9 ps: within
       the caps
   * - ``make cell-check``
     - 69,812 standard cells (fill, taps and decaps left out), SLVT 10.51%
       against 28%, gated flops 98.36% against 90%: PASS
   * - ``make scan-check``
     - 32 chains, longest 248 flops, every chain shifted in simulation of the
       final netlist and compared with the traced order: PASS
   * - ``make power-check`` (typical corner, extracted parasitics)
     - standard cells 20.24 mW at full load; idle 1.77 mW (8.8% against
       15%), partial load 11.15 mW (55.1% against 60%), sources valid in half
       the cycles at random 16.17 mW (79.9%, for information); macros 10.6 mW
       at full load, an estimate from their typical-only views: PASS
   * - ``make floorplan-check``
     - utilization 53.3% of the core at the start: PASS

This layout is superseded by run r10's tree and the later placement fixes,
so no timing ECO was made on it. A first trial of ``make eco``'s script on
it repaired 9 setup and 14 hold endpoints with 21 new or resized cells and
55 nets to route again; its detailed route was stopped after 8 minutes at
23 GB, to leave the memory to run r10's route, so it has no result.
