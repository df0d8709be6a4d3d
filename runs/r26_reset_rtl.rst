Run r26: the waiting realignment, placed with release 1.5's flow (stopped in the clock stage)
=============================================================================================

Run r26 was ``make cts NUM_CORES=11`` from an empty build folder on the RTL
of commit 1c66bee (input streams wait at the agreed frame's first beat) and
release 1.5's flow, started at 01:32 UTC and stopped at 02:00 in its clock
stage, since that stage's judging had undone every gate lift. Its placement
was kept and carried on as run r27.

Synthesis and placement
-----------------------

The synthesis report counts 60,212 cells and 8,189 flops (release 1.5:
60,126 and 8,180), the nine flops of the change, with 192 clock gates as
before. Global and detailed placement passed the placement gate in both
modes.

Clock stage
-----------

The stage read the tree at 387.1 ps on its first global route, lifted four
lane gates, and then undid them::

  cts before moves: clk insertion min 234.1 mean 310.2 max 387.1 ps over 8163 registers
  cts: gate lifts undone, the latest register read 440.1 ps after them against 387.1 ps before
  cts after gate lifts: clk insertion min 234.5 mean 317.2 max 447.8 ps over 8163 registers

With every lift undone the tree was the one that read 387.1 ps, yet its third
route in the session read it 60.7 ps later. Trials on run r23's global-route
database gave the same picture: a first full route read the latest register
at 361.0 ps and a second full route of the same database, after
``pin_access``, at 373.6 ps. A second full global route in one session does
not start afresh, so every round of the clock stage since run r23 was
judged against a bias of tens of ps, the gate rounds of runs r24 and r26
among them. Commit 4ba0452 makes the stage route fully once and judge every
round on incremental routes, which route only the nets that the round
changed.

The latest register, in the lane of gate
``u_lanes.g_strip[1].g_bank[1].u_capture.g_lane[1]``, sat below padding
buffer ``delaybuf_1_clk``, whose net also fed a second padding buffer. A
chain stopped at any net with a load other than a gate's clock pin, so that
gate was not on the list, as the latest lane gate of run r23, in bank [1][3],
had not been. Commit 4ba0452 lets a chain run through the tree builder's
delay buffers whose loads lead only to clock gates.
