Runs
====

Slack is at the slow corner with ideal clocks, derates and uncertainty, from
``make place-timing``, and hold over both corners. Figures that pass through
the SRAM views are estimates, because those views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `r01 <r01_lanes.rst>`_ (four and three lanes)
     - synthesis
     -
     -
     -
     -
     -
     - 21,296 and 19,531
     - 81,416 and 66,488
   * - `r02 <r02_place_lanes4.rst>`_ (four lanes)
     - detailed placement
     - -114.8
     - -12,038
     - -5.2
     - not routed
     - not routed
     - 22,762
     - 85,740
   * - `r03 <r03_place.rst>`_ (three lanes)
     - detailed placement
     - -121.8
     - -14,103
     - -4.2
     - not routed
     - not routed
     - 20,917
     - 71,181
   * - `r04 <r04_place.rst>`_ (field select stage)
     - detailed placement
     - -29.9
     - -221
     - -7.8
     - not routed
     - not routed
     - 20,130
     - 61,978
   * - `r05 <r05_clock_tree.rst>`_ (at 68d6ce7, stopped)
     - global route, in repair (slack after the tree)
     - -227.2
     - -41,238
     - 12.7
     - 0
     - not routed
     -
     -
   * - `r06 <r06_route.rst>`_ (at 484dce3)
     - global route (slack after repair, propagated clocks)
     - -58.7
     - -484
     - 1.4
     - 0
     - stopped at 15,299
     -
     -
   * - `r07 <r07_place.rst>`_ (fraction copies, tile decode)
     - detailed placement
     - -0.2
     - -0.2
     - -7.1
     - not routed
     - not routed
     - 20,130
     - 60,369
   * - `r08 <r08_route.rst>`_ (r07 logic)
     - GDS and a whole sign-off run (extracted slack)
     - -36.1
     - -145
     - 4.1
     - 0
     - 0 after eight passes
     - 9,349
     - 61,896 synthesized
   * - `r09 <r09_clock_study.rst>`_ (clock tree study)
     - clock tree, scratch
     -
     -
     -
     -
     -
     -
     -
   * - `r10 <r10_clock_tree.rst>`_ (SLVT tree, scan_en tree)
     - GDS and a whole sign-off run (extracted slack)
     - 1.0
     - 0
     - -11.8
     - 0
     - 0 after eleven passes
     - 9,426
     - 60,322 synthesized
   * - `r11 and r12 <r11_capture_place.rst>`_ (captures in channels, not kept)
     - global route (slack after repair, propagated clocks)
     - -36.2 (r12)
     - -96.5 (r12)
     - 14.4 (r12)
     - 0
     - not routed
     -
     -
   * - `r13 <r13_eco.rst>`_ (timing ECO on r10, untouched wires kept)
     - GDS of the ECO variant (extracted slack)
     - 7.3
     - 0
     - 10.0
     -
     - 0 after six passes (router)
     -
     - 92 changed
   * - `r14 <r14_abutted_pairs.rst>`_ (pairs back to back, not kept)
     - global route, stopped in repair (slack before repair)
     - -336.9
     -
     -
     - 0
     - not routed
     -
     -
   * - `r15 <r15_leaf_split.rst>`_ (leaf split, r15b on r10's placement)
     - global route (slack after repair, propagated clocks)
     - -3.0
     - -10.6
     - 12.9
     - 0
     - not routed
     -
     -
   * - `r16 <r16_release.rst>`_ (release 1.0, layout before the ECO)
     - GDS and a whole sign-off run (extracted slack)
     - -4.3
     - -4.3
     - 4.4
     - 0
     - 0 after nine passes
     - 9,453
     - 60,171 synthesized
   * - `r17 <r17_eco.rst>`_ (release 1.1, r16 rebuilt and its two-step ECO; signed off)
     - GDS and a whole sign-off run (extracted slack), SIGNOFF PASS
     - 6.7
     - 0
     - 8.3
     - 0
     - 0 after seven and eight passes (the ECO's two routes)
     - 9,468
     - 60,171 synthesized, 67,543 final
   * - `r18 <r18_release.rst>`_ (release 1.2: spare clusters, clock stage moves, `clock <r18_clock_stage.rst>`_ and `ECO <r18_eco.rst>`_ records)
     - GDS and a whole sign-off run (extracted slack), SIGNOFF FAIL (slack, clocks, electrical)
     - 3.9
     - 0
     - -28.9
     - 0
     - 0 after ten passes (base) and eight (the ECO's route)
     - 9,646
     - 60,171 synthesized, 67,968 final and 1,305 spare
   * - `r19 <r19_clock_stage.rst>`_ (clock nets on M5 to M7; `ECO <r19_eco.rst>`_ with the held-wire route)
     - routed base from an empty build folder, extracted, then two held-wire timing rounds (commit 896c73c) and a whole sign-off run, SIGNOFF FAIL (routing and drc open; slack, rebuilt and record failed on a stale pending row and release 1.2's views and record)
     - 2.2 (base), 9.3 (ECO)
     - 0, 0
     - 0.3 (base), 7.1 (ECO)
     - 0
     - 0 (base), 300 corner spacing (ECO)
     - 9,638
     - 60,171 synthesized, 67,769 final and 1,305 spare
   * - `r20 <r20_release.rst>`_ (release 1.3: realignment on one frame, shift timing at every flop)
     - from an empty build folder at commit 159ce43 through two held-wire timing rounds, judged by ``make signoff --record`` at commit 7c07b91, SIGNOFF OPEN (routing and drc open on corner spacing; ``clk`` insertion 422.2 ps at a spare flop)
     - 8.2 (base), 8.4 (ECO)
     - 0, 0
     - 2.1 (base), 7.9 (ECO)
     - 0
     - 0 (base), 412 corner spacing (ECO)
     - 9,623
     - 60,115 synthesized, 68,836 placed with the spares
   * - `r21 <r21_release.rst>`_ (release 1.4: input streams ready only in the load phase; the ECO did not finish)
     - routed base from an empty build folder at commit 2c8f780 on 12 threads; two ECO attempts stopped in the held-wire route; the base judged by ``signoff run --record`` at commit e83315a, SIGNOFF OPEN (clocks and electrical open; ``clk`` insertion 379.5 ps at a spare flop)
     - 0.3 (base)
     - 0, 0
     - 2.2 (base)
     - 0
     - 0 (base)
     - 9,620
     - 60,117 synthesized, 68,772 placed with the spares
   * - `r22 <r22_rebuild.rst>`_ (release 1.4's layout, rebuilt)
     - one ``make signoff ECO=0`` from an empty build folder at commit 102ac38 on 12 threads, 84 minutes; routed base bit-identical to run r21's; SIGNOFF OPEN (clocks and electrical open; ``clk`` insertion 379.5 ps at a spare flop)
     - 0.3 (base)
     - 0, 0
     - 2.2 (base)
     - 0
     - 0 (base)
     - 9,620
     - 60,117 synthesized, 68,772 placed with the spares
   * - `r23 <r23_clock_rounds.rst>`_ (release 1.5: judged clock lifts, far registers buffered, slew and hold repair margins)
     - routed base from an empty build folder at commit 50127a9 on 12 threads, 64 minutes to the GDS; ``make signoff`` judged it there (views and pending rows still release 1.4's) and ``signoff run`` at commit d3918b3; every signoff check passes, ``clk`` insertion 351.4 ps at SS (cap 350 ps)
     - 7.2
     - 0, 0
     - 5.7
     - 0
     - 0
     - 9,710
     - 60,117 synthesized, 69,844 placed with the spares
   * - `r24 <r24_gate_rounds.rst>`_ (a macro's split buffer at its pin, a second gate round; stopped)
     - global route, from an empty build folder at commit 65d57e9; every clock lift undone, latest ``clk`` register 395.6 ps and 3 port registers outside the window at global route; reverted
     - -13.4 (global route)
     - -107
     - 16.7 (global route)
     - 0
     - not routed
     - -
     - -
   * - `r25 <r25_release.rst>`_ (release 1.5, rebuilt)
     - one ``make signoff`` from an empty build folder at commit d3918b3 on 12 threads, 101 minutes; routed base bit-identical to run r23's; SIGNOFF PASS (30 passed); ``make signoff`` FAIL on ``clk`` insertion alone (351.4 ps at SS)
     - 7.2
     - 0, 0
     - 5.7
     - 0
     - 0
     - 9,710
     - 60,117 synthesized, 69,844 placed with the spares
   * - `r26 <r26_reset_rtl.rst>`_ (the waiting realignment with release 1.5's flow; stopped)
     - clock stage, from an empty build folder on 11 threads with the RTL of commit 1c66bee; every gate lift undone on a second-route bias (387.1 ps on the first route, 447.8 ps on the third); its placement carried on as run r27
     - not timed
     -
     -
     - not routed
     - not routed
     -
     - 60,212 in the synthesis report
   * - `r27 <r27_clock_stages.rst>`_ (release 1.6: clock lifts judged on incremental routes, a lift stage at global route, threshold-voltage ECO)
     - run r26's placement through the flow of commit 4ba0452 on 11 threads, then ``make signoff`` at that commit (routed base: setup -0.9 ps at SS on one port path) and the ECO of commit 2d9b960 (one cell swapped); ``signoff run`` at commit 57085e1: SIGNOFF PASS (31 passed), ``clk`` insertion 329.6 ps at SS
     - 6.8
     - 0, 0
     - 10.0
     - 0
     - 0
     - 9,791
     - 60,203 synthesized, 70,696 placed with the spares
   * - `r28 <r28_release.rst>`_ (release 1.6, rebuilt)
     - one ``make signoff`` from an empty build folder at commit 57085e1 on 11 threads, 121 minutes; every stage repeated run r27, ECO layout's DEF identical; SIGNOFF PASS (30 passed); ``make signoff: PASS``
     - 6.8
     - 0, 0
     - 10.0
     - 0
     - 0
     - 9,791
     - 60,203 synthesized, 70,696 placed with the spares
