Release notes, sxe 1.6
======================

``sxe`` is the stereo-shared frame extrapolation engine of a headset display
SoC, a flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps). It takes the
rendered left-eye frame, the previous right-eye output and a motion and
disparity field in bands of 16 by 256 pixels, and produces the frames of both
eyes for display time on two AXI4-Stream outputs. The block holds three
pixel lanes, nine single-port SRAM macros, clock gates on every pipeline
stage and full scan. The specification gives the function, the interface
description the ports and registers, and the integration notes what you
need to place and time the block.

Release 1.6 is the layout of run r27: its routed base with one cell moved
to a faster threshold voltage by the threshold-voltage ECO. ``signoff``
passes every check on it, and every project check passes, ``clk``
insertion among them (329.6 ps at SS against 350 ps). It is the first
release since 1.1 that meets every target.

What changed from release 1.5
-----------------------------

* The RTL changes. After a core reset, an input stream that takes the first
  beat of the agreed frame holds ``tready`` low until the other two have
  taken theirs, and a core reset while some but not all of them wait keeps
  the agreed frame. In release 1.5, core resets that came faster than a
  frame of the left and history inputs let the field input run one frame
  ahead at each reset, and after enough of them the inputs started on
  different frames (a field frame 16 frames later than the left-eye and
  history frames in the testbench's ``reset_storm``). The frame-start
  counts of the three inputs now never lie more than two apart, for any
  number and spacing of core resets (specification, resets; interface,
  input streams).
* The first band after a reset loads for 2 cycles more, while the inputs
  wait for each other. Throughput on the reference workload is 2.137 pixels
  a cycle as before (15,627 cycles against 15,625).
* ``clk`` insertion falls from 351.4 ps to 329.6 ps at SS. The clock stage
  judges its lifts on incremental routes, since a second full global route
  in one session reads the tree tens of ps later; padding chains run
  through delay buffers that feed other delay buffers; and the global-route
  stage lifts late gates and leaf buffers again after its own repair.
* ``make signoff`` runs a threshold-voltage ECO on the routed base, which
  moves cells of paths under 3 ps of setup slack at SS to a faster
  threshold voltage of the same footprint and changes no wire. In this
  release it swapped one cell, on the path from ``s_axis_field_tuser`` to
  the field port's ready register.
* Hold at FF is +10.0 ps (release 1.5: +5.7 ps) and setup at SS +6.8 ps
  (+7.2 ps). The port window's farthest register reads 39.5 ps from the mean
  at SS (37.9 ps), and clock-pin slew at TT 57.7 ps (41.9 ps), both inside
  their limits.
* Pin placement follows the new global placement, so 708 of the 773 pins
  move along their edges (by up to 37 um, ``s_axil_rdata[10]``), and the
  spans of three port groups and the scan pins change by up to 2.7 um
  (integration notes, pins). Edges, outline and supply straps are
  unchanged. The mean clock arrivals change slightly (integration notes,
  clocks), and the committed abstract and Liberty models with them.

Open items
----------

* The clock pin of gen_bank[0]'s left SRAM has 82.9 ps of slew at SS in a
  reading of the extracted layout made outside the project's checks
  (release 1.5: 87.1 ps): the macro-row split puts that macro's clock
  buffer at the macro's centre, far from its pin (41 um in run r23). signoff's clock-pin
  slew item leaves out the SRAM clock pins, and the pin meets the macro's
  Liberty limit. Paths through the SRAMs are estimates in any case, since
  their views are typical only.
* The timing ECO's held-wire route did not converge on run r21's base, and
  no release since 1.3 uses that ECO (design review, row 25).

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views``: the GDS, the LEF abstract, Liberty models at SS, TT and FF
(each written in a session of its own corner, with no port drivers),
netlists with and without supply pins, the SPEF and a standalone SDC for
each mode. The LEF and the Liberty models of the release layout are
committed under ``views/``. The SRAM macros are black boxes in the GDS, and
their views are the kit's typical-only ones, so every figure that rests on
them is an estimate.

Sign-off status
---------------

Run r27 carried the placement of run r26 (the RTL of commit 1c66bee, built
from an empty build folder on 11 threads) through the clock stage and global
route of commit 4ba0452, and ``make signoff NUM_CORES=11
SIGNOFF_FLAGS=--record`` at that commit finished it. Its routed base failed
``slack`` on one port path by 0.9 ps at SS, and ``rebuilt`` on release 1.5's
committed views. Commit 2d9b960 adds the threshold-voltage ECO, which swapped
one cell, and commit 57085e1 commits the ECO layout's views and removes the
pending list. ``signoff run`` at commit 57085e1 on run r27's ECO layout
ended::

  SIGNOFF PASS sxe: 31 passed; not applicable: antenna, levels, faults

Every group passed, among them ``routing`` (no violation) and ``drc``,
``slack`` (setup +6.8 ps at SS, hold +10.0 ps at FF and +27.8 ps at TT, in
both modes), ``clocks``, ``electrical``, ``crossings``, ``equiv``,
``rtl``, ``gatesim``, ``lvs``, ``ir`` (1.79% VDD, 2.26% VSS), ``power``
(67.5 mW), ``bench``, ``coverage``, ``mutants``, ``frozen`` (one cell
resized, no net rerouted), ``rebuilt`` and ``record``. The project's checks
``make clock-report`` (``clk`` 329.6 ps, ``ctl_clk`` 295.1 ps at SS),
``cell-check``, ``power-check`` (idle 13.1%, partial load 57.3%),
``scan-check`` and ``floorplan-check`` passed on it, and ``x-check`` on the
RTL.

Run r28 then rebuilt the layout by one ``make signoff NUM_CORES=11
SIGNOFF_FLAGS=--record`` from an empty build folder at commit 57085e1, in
121 minutes. Every stage repeated run r27, and the ECO layout's
``6_final.def`` equals run r27's. Its sign-off run ended ``SIGNOFF PASS
sxe: 30 passed; not applicable: antenna, levels, faults, record``
(``record`` wrote the figures that ``runs/signoff.csv`` now holds), every
project check passed, and ``make signoff`` ended ``PASS``.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement with the spare clusters, the clock tree, routing and GDS, runs the
threshold-voltage ECO and builds the views. It then runs the whole
``signoff`` on the final layout and the project's checks (clock report,
four-state reset run, scan, cell shares, power ratios and floorplan). Every
step runs, and the target ends with ``make signoff: PASS`` only when all of
them pass; ``ECO=1`` runs the timing ECO instead and ``ECO=0`` judges the
routed base. A run repeats exactly at a fixed thread count. Release 1.5 was
judged at commit d3918b3, release 1.4 at commit e83315a, release 1.3 at
commit 7c07b91, release 1.2 at commit ce6842c, and release 1.1 rebuilds
from commit 8a68343.
