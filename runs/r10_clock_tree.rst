Run r10: an SLVT clock tree with ICGx4 gates, and a scan_en tree
================================================================

Run r08's tree put the ``clk`` registers at about 500 ps against the cap of
350 ps, and run r09 found no tree builder setting that changed that. This
run replaced the tree's cells, moved its root to the pin, and gave
``scan_en`` a buffer tree, then took the r07 logic through global routing.

Clock tree trials
-----------------

``make clock-trial`` (``scripts/clock_trial.tcl``, commit 7069d75) built the
tree in scratch sessions on the placed database of run r08, with
placement-estimated wires on M5 at the slow corner. Arrivals include the 5%
late derate.

.. list-table::
   :header-rows: 1

   * - Buffers, gates, root
     - ``clk`` arrival min, mean and max (ps)
     - ``ctl_clk`` before balancing (ps)
   * - BUFx12 and BUFx24 RVT, ICGx1 RVT, root where the builder puts it (r08)
     - 438.8, 483.6, 538.2
     - 242.5
   * - BUFx12, BUFx16f and BUFx24 SLVT, ICGx1 RVT, root in the tree
     - 338.6, 369.4, 414.1
     - 185.5
   * - SLVT buffers, ICGx4 SLVT, root in the tree
     - 282.1, 319.8, 357.5
     - 162.9
   * - SLVT buffers, ICGx4 SLVT, root buffer moved beside its pin (the flow)
     - 269.3, 309.1, 346.4
     - 159.1

Four other trials changed nothing that counts: a buffer put in front of the
tree at the pin (the builder then inserted 116 delay buffers and the maximum
rose to 545 ps), ``-no_insertion_delay`` (no delay buffers, but a minimum of
193 ps and a maximum of 355 ps), taking out the buffer under each gate
(maximum unchanged at 346.4 ps, since the ICGx4 then drives four buffers), and
larger macro clusters (maximum 398.7 ps). ``-delay_buffer_derate`` changes
nothing in this OpenROAD build. The flow took the last row of the table
(commit 835752c): the tree of SLVT buffers, the gates swapped to
``ICGx4_ASAP7_75t_SL`` before the tree, and each root buffer moved beside its
pin after it.

Flow run
--------

Commit 835752c was taken with ``make final`` on 8 threads in a clean
worktree. Synthesis and the outline are those of run r07 (core 246.24 by
153.36 um, 53.3%). The ``scan_en`` tree (``flow/scan_enable_tree.tcl``) has
256 leaf buffers of at most 48 pins, 32 branches and 8 trunk buffers; its
build took about four minutes, most of it in ``insert_buffer`` on the
8,000-pin net with placement parasitics present::

  [INFO FLW-0983] scan enable tree: buffers from the leaves up: 256, 32, 8
  [INFO FLW-0959] cts: 188 clock gates swapped to ICGx4_ASAP7_75t_SL
  [INFO FLW-0973] clock balance: 7 delay buffers on ctl_clk, clk 310.6 ps, ctl_clk 310.6 ps
  cts before repair: slow setup WNS    -54.1 TNS    -1339.3  hold WNS   -32.6 TNS  -1891.2 ps
  cts before repair: fast setup WNS    111.0 TNS        0.0  hold WNS   -38.8 TNS  -5584.2 ps
  [INFO RSZ-0032] Inserted 3449 hold buffers.
  cts after repair: slow setup WNS      0.3 TNS        0.0  hold WNS    45.0 TNS      0.0 ps
  cts after repair: fast setup WNS    110.5 TNS        0.0  hold WNS    14.4 TNS      0.0 ps
  global route: slow setup WNS     -2.9 TNS       -9.6  hold WNS    15.3 TNS      0.0 ps
  global route: fast setup WNS    111.5 TNS        0.0  hold WNS   -19.4 TNS    -48.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - r08 (RVT tree)
     - r10 (SLVT tree)
   * - ``clk`` mean arrival at the registers after the tree
     - 498.1 ps
     - 310.6 ps
   * - Hold buffers inserted after the tree
     - 4,829
     - 3,449
   * - Setup WNS after the tree's repair, slow
     - -18.8 ps
     - +0.3 ps
   * - Setup WNS and TNS after global route, slow
     - -39.6 and -113.1 ps
     - -2.9 and -9.6 ps
   * - Hold WNS after global route, fast
     - -17.0 ps
     - -19.4 ps
   * - Global route usage and overflow
     - 19.5%, 0
     - 19.7%, 0
   * - Cells after the tree
     - not recorded
     - 66,298

What global routing showed
--------------------------

Global routing ended with no overflow, but only after ten extra iterations,
and its first reports put the overflow over the strip macros (x 70 to 80 um
and 160 to 180 um, y 40 to 60 um), where M4 is blocked and M6 is the only
free horizontal layer. Reading the placement explained it: of each bank's
187 capture cells, the placer had put most of banks 1 and 2 of each strip
in the pinless gap on the far side of the macro, not in the channel beside
its read data pins. Read data and the capture clocks crossed the macro.

With global-route parasitics, 185 register clock pins read over 60 ps of
slew at the slow corner and 114 over 100 ps. The worst, 309 ps, are on the
capture registers of strip 0 bank 2, whose leaf net the global router took
east over the macro on M6, down to M2 and along the die's south margin under
the macros for about 150 um. Leaf clock nets get the signal layers (M2 up),
since only non-leaf clock nets keep to M4 and above. The worst fast-corner
hold misses are scan paths into these capture registers, whose clock comes
late on that leaf (-19.4 ps, with 102 ps of wire delay on the leaf).

Runs r11 and r12 moved the capture logic into its channel after global
placement; that was not kept (see their record).

Detailed route and final report
-------------------------------

The detailed route was first started and stopped in its pin access, to
give the memory to run r08's route, and then taken again from this run's
global-route database on 8 threads. It ended clean after eleven passes, in
177 minutes with its pin access and antenna check, at a peak of 28.9 GB::

  markers after each pass: 21548, 3469, 2523, 394, 103, 48, 40, 26, 1, 1, 0
  Total wire length = 515164 um: M2 106123, M3 168841, M4 93729, M5 59526,
  M6 83534, M7 3409 (M1, M8 and M9 carry no signal wire)

From the fifth pass on, every marker lay in one spot of about 2 by 3 um near
(153, 124) um, where the root nets of the field unit's disparity copy gates
(``clknet_0_u_field_unit.u_load.g_copy[*].copy_clk``, which carry the tree's
double-spacing rule) meet crowded signal nets on M2 to M4; each pass there
took five to eight minutes.

With extracted parasitics at each corner (``make final-picture`` drew the
picture, cells only, filler in grey)::

  final: slow setup WNS      1.0 TNS        0.0  hold WNS    31.1 TNS      0.0 ps
  final: fast setup WNS    115.3 TNS        0.0  hold WNS   -11.8 TNS    -19.3 ps

.. image:: r10_route.png

Whole sign-off
--------------

``signoff run signoff/sxe.toml -D flow=<r10 work area> -j 4`` ran every group
on the flow's final database and GDS of this run, in both modes at SS, TT
and FF, with the configuration and pending list of commit 50a5351::

  SIGNOFF FAIL sxe (not signed off): 24 passed; failed: rtl; open: slack, clocks,
  electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=60322 die_area_um2=39508 core_area_um2=37763 cell_area_um2=9426.1
  wire_length_um=5.1516e+05 power_mw=65.861 setup_slack_ns=0.000986 hold_slack_ns=-0.011763

The ``rtl`` failure is only the pending row that run r08's miss had left:
the registers match on this netlist, and the row is gone. Structure passes
with the reserved bits listed, and DRC, LVS, equivalence, crossings, IR
drop (VDD 1.97%, VSS 2.19% against 3%), gate-level simulation and power
(65.9 mW on the workload at TT) pass as on run r08. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``slack``
     - hold -11.8 ps at FF in both modes, 4 of 17,604 endpoints; setup +1.0 ps at SS
     - scan paths into capture registers whose clock comes late on a long leaf
   * - ``clocks``
     - clock-pin slew up to 248.1 ps at TT, 181 of 8,166 pins over 60 ps;
       one port register 50.8 ps from the mean against 47.05 ps
     - leaf clock nets that global routing takes on M2 and M3 round the macros
   * - ``electrical``
     - 683 ps of slew at the scan enable trunk buffers' inputs, 61 pins at SS
     - the port buffer's long wires to the 8 trunk buffers; repair after global
       routing passes them by because ``scan_en`` is held by case analysis
   * - ``record``
     - no row in ``runs/signoff.csv``
     - recorded by a second whole run with ``--record`` on the same layout,
       which wrote ``runs/signoff.csv`` (14 figures) and passed 25 groups;
       its one failure was the pending row for ``record`` itself, since
       removed

Project checks on the same database and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``, func and shift, SS
     - ``clk`` 215.8 to 406.3 ps (mean 302.4, skew 190.5) against 350 ps:
       FAIL; ``ctl_clk`` 305.6 to 314.6 ps against 420 ps
   * - ``make clock-report``, func and shift, FF
     - ``clk`` 138.8 to 302.2 ps, ``ctl_clk`` 192.5 to 198.9 ps: within the caps
   * - ``make cell-check``
     - 67,651 standard cells, SLVT 11.81% against 28%, gated flops 98.43%: PASS
   * - ``make scan-check``
     - 32 chains, longest 260 flops, all shifted in simulation: PASS
   * - ``make power-check`` (typical, extracted)
     - standard cells 23.39 mW at full load; idle 11.1% against 15%, partial
       load 56.3% against 60%, half-valid sources 80.4% (information);
       macros 10.6 mW, an estimate: PASS
   * - ``make floorplan-check``
     - utilization 53.4% at the start: PASS
   * - ``make x-check``
     - no control output unknown after reset: PASS

The timing ECO (``flow/eco.tcl``) ran on this database: with extracted
parasitics it found 85 hold endpoints within its 10 ps margin, inserted
15 hold buffers, and released 88 new or resized cells and 176 nets, but its detailed route
reached 1,357,252 markers at 60% of its first pass, as if the other nets had
lost their global-route guides in the reloaded database, and was stopped.
It has no result, and ``make signoff`` now judges the flow's own final
stages when the ECO fails.
