Run r15: leaf clock nets split at the macro row
================================================

In runs r10 and r14 the worst register clock pins sat on leaf nets whose
buffer stood in one space of the macro row (a channel, a gap behind a macro
or the band above) and whose sinks stood in another. The global router
gives leaf nets the signal layers and keeps only non-leaf clock nets on M4
to M7, so those leaves went round a macro on M2 and M3. Moving the sinks
(runs r11 and r12) and the pairs (run r14) did not cure it.

The fix works on the tree instead. After the tree is built,
``flow/cts_repair.tcl`` gives each leaf net whose sinks (or whose driver)
lie in more than one space of the macro row a ``BUFx12_ASAP7_75t_SL`` for
each space, at the centre of that space's sinks. The net above those buffers
then drives buffers only, so the router keeps it on the clock layers and
takes it over the macros on M5 to M7. The band above the row counts as one
space with any channel, so a leaf that only leaves its channel northwards is
not split. The same commit repeats the scan_en trunk every 60 um and clears
the tree's double-spacing rule on clock nets that span less than 40 um.

The clock tree and global route stages were run on 4 threads on two kept
placements: r15a on run r14's placement (pairs back to back) and r15b on run
r10's (pairs with gaps, the flow's floorplan). The scripts were those of
commit 924ad54.

::

  r15a: [INFO FLW-0965] cts: 70 leaf clock nets crossing the macro row split with 129 buffers
  r15b: [INFO FLW-0965] cts: 166 leaf clock nets crossing the macro row split with 309 buffers
  r15b: [INFO FLW-0964] cts: spacing rule cleared on 331 short clock nets, kept on 42
  r15b: global route: slow setup WNS     -3.0 TNS      -10.6  hold WNS    43.5 TNS      0.0 ps
  r15b: global route: fast setup WNS    111.5 TNS        0.0  hold WNS    12.9 TNS      0.0 ps

Slew was counted with global-route wires at SS by a scratch script, and
insertion by ``scripts/clock_report.tcl`` on the global-route database with
the estimated parasitics written out (run r10 on its own global-route
database, for the same footing).

.. list-table::
   :header-rows: 1

   * - Figure (global-route wires)
     - r10
     - r15a (back to back)
     - r15b (with gaps)
   * - Register clock pins over 60 ps of slew, slow
     - 185
     - 20
     - 10
   * - Over 100 ps
     - 114
     - 0
     - 0
   * - ``clk`` insertion min, mean and max, slow
     - 233.3, 323.8, 437.3 ps
     - 216.4, 326.0, 421.2 ps
     - 234.5, 325.5, 397.8 ps
   * - ``clk`` skew, slow
     - 204.0 ps
     - 204.8 ps
     - 163.3 ps
   * - Clock gates' arrival min, median and max, slow
     - 182.0, 257.7, 294.7 ps
     - 164.2, 255.9, 295.5 ps
     - 182.2, 257.0, 294.7 ps
   * - Setup WNS and TNS after the stage's repair, slow
     - -2.9 and -9.6 ps
     - -3.8 and -6.2 ps
     - -3.0 and -10.6 ps
   * - Hold WNS after the stage's repair, fast
     - -19.4 ps (4 endpoints left)
     - +12.2 ps
     - +12.9 ps
   * - Hold buffers at the tree and at global route
     - 3,449 and 34
     - 3,481 and 528
     - 3,536 and 550

Both placements gain the same on slew and hold. Run r10's floorplan keeps the
lower maximum insertion and skew, so the flow keeps it with the split. In
run r10 the hold repair at global route stopped at -19.4 ps (RSZ-0064) on
scan paths into the late capture registers; with the split those registers'
clocks are no longer late, and the repair met its margin.

The ``clk`` insertion is still over the specification's cap of 350 ps at SS
by about 48 ps with global-route wires (run r10 read 31 ps less at its
maximum once extracted). The gates arrive at 257 ps on the median, so the
trunk above the gates and the two or three levels under each gate together
exceed the cap; the split leaves the trunk as it was.

A third variant, r15c, cloned the leaf buffer into each remote space in
place of adding a buffer level, so that the split sinks would not gain a
stage (a scratch hook on run r10's placement, not committed). With
placement wires its maximum fell by only 6 ps (427.9 against 433.5 ps),
because the latest registers then sat on a leaf that no split touches
(``u_hist_in.beat_clk``), and with global-route wires it left 100 pins over
60 ps and 70 over 100 ps. The worst of them hang on leaf buffers that
stand in one channel with none of their own sinks there (for example
``clkbuf_4_11__f`` of a bilinear filter's ``tap_clk`` at x = 161.5 um, its
19 sinks at x = 195 um), and the hook then left the largest group on the
original buffer, which did not move. It was not kept.
