Run r24: a macro's split buffer at its clock pin and a second round of gate lifts (stopped at global route)
==============================================================================================================

Run r24 was one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from
an empty build folder at commit 65d57e9, started at 22:07 UTC beside the
end of run r23's sign-off and stopped at 22:51, after global route, since
global route read it worse than run r23. Commit 9a9758e reverts its two
changes.

Changes against run r23 (commit 50127a9)
----------------------------------------

* The macro-row split placed the buffer of a group that holds a macro at
  the macro's clock pin, not at its centre. Run r23 read 87.1 ps of slew
  at SS at gen_bank[0]'s left SRAM clock pin, whose buffer stood 41 um
  from the pin.
* A second round of gate lifts from 345 ps (``SXE_CLOCK_LATE_NEXT``),
  judged on its own, since run r23's latest register (351.4 ps) lay in a
  lane whose gate the first round had not lifted.

What came out
-------------

The moved buffer changed the legalized placement, and the clock stage read
the tree differently from run r23 from its first global route on::

  cts before moves: clk insertion min 231.2 mean 305.9 max 358.0 ps, latest spare_83_sdfhx1_0/CLK
  cts: gate lifts after 355 ps undone, the latest register read 392.2 ps after them against 358.0 ps before
  cts: gate lifts after 345 ps undone, the latest register read 359.2 ps after them against 358.1 ps before
  cts: leaf buffer lifts undone, the latest register read 392.1 ps after them against 358.1 ps before
  cts: 0 port register lifts kept and 4 undone
  cts after repair: clk insertion min 231.4 mean 307.5 max 382.4 ps, 5 port registers outside the window
  global route: clk insertion min 230.9 mean 308.0 max 395.6 ps, latest u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[1].second[29]$_DFF_P_/CLK
  global route: 715 port registers, 3 more than 47.05 ps from their clock's mean (latest +68.6 ps)

Run r23 at the same stage: 376.4 ps before the moves, four gate lifts kept
(360.1 ps), 358.8 ps at global route and no port register outside the
window. With every lift undone, no lane gate of run r24 was lifted, and its
latest register at global route, in bank [1][3], read 36.8 ps later than
run r23's. The judging rounds take the clock stage's own global-route readings
as the measure, and those lie 30 to 50 ps from the global-route stage's
after the repair (run r23's record), so a round's verdict on a few ps is
not reliable. The SRAM pin fix itself is sound, and it is left for a run in
which the clock stage's readings are steadier.
