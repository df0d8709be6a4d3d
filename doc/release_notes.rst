Release notes, sxe 1.5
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

Release 1.5 is the routed base of run r23, with release 1.4's RTL and no
timing ECO. ``signoff`` passes every check on it. One project check fails:
``clk`` insertion reads 351.4 ps at SS, 1.4 ps over the 350 ps cap, at one
lane capture register (``make clock-report``). Release 1.1 stays the last
release that met every target.

What changed from release 1.4
-----------------------------

The RTL and the interface are unchanged. The layout is new:

* Slew is met. Repair at placement and global route now aims 20% under the
  320 ps limit; release 1.4 had 80 pins over it at SS.
* Clock-pin slew is met (41.9 ps at TT, against 60 ps). Registers that lie
  more than 50 um from the buffer that clocks them get a buffer of their
  own; in release 1.4 ten registers of the left-eye input's index sat 61 um
  from theirs (81.7 ps).
* Every port register's clock lies inside its window (37.9 ps from the
  mean at SS, against 47.05 ps; release 1.4: 52.7 ps at one register).
* ``clk`` insertion falls from 379.5 ps to 351.4 ps at SS. The clock stage
  judges each round of its clock lifts on a fresh global route and undoes a
  round that makes the latest register later; in release 1.4 a round of
  leaf lifts had made four spare flops the latest registers.
* Hold repair at global route aims 20 ps over hold, and hold at FF comes out
  at +5.7 ps (release 1.4: +2.2 ps); setup at SS is +7.2 ps (+0.3 ps).
* The mean clock arrivals change slightly (integration notes, clocks), and
  the committed Liberty models with them. Pins, outline and abstract are
  unchanged.
* ``make signoff`` judges the routed base and runs the timing ECO only
  with ``ECO=1``.

Open items
----------

* ``clk`` insertion at SS is 351.4 ps at
  ``u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[1].first[2]``, against
  350 ps (``make clock-report``, pending row ``clock_insertion_clk``). At
  FF it is 246.6 ps. The clock stage lifted four lane gates but not this
  lane's; its own global-route readings, on which it judges each round,
  lie 30 to 50 ps from those of the global-route stage. A second round of
  gate lifts from 345 ps (run r24) undid every lift and read 395.6 ps at
  global route, and was reverted.
* The clock pin of gen_bank[0]'s left SRAM has 87.1 ps of slew at SS in a
  reading of the extracted layout made outside the project's checks
  (release 1.4: 60.0 ps): the macro-row split put
  that macro's clock buffer at the macro's centre, 41 um from its pin.
  signoff's clock-pin slew item leaves out the SRAM clock pins, and the pin
  meets the macro's Liberty limit. Paths through the SRAMs are estimates
  in any case, since their views are typical only.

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

Run r23 built the block from an empty build folder at commit 50127a9
(``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``). Its sign-off run
failed only on the committed views, which were release 1.4's, and on the
pending rows of ``clocks`` and ``electrical``, under which nothing failed
any more. Commit d3918b3 commits run r23's views and figures and removes
those rows, and ``signoff run`` at that commit on run r23's build folder
ended::

  SIGNOFF PASS sxe: 31 passed; not applicable: antenna, levels, faults

Every group passed, among them ``routing`` (no violation) and ``drc``,
``slack`` (setup +7.2 ps at SS, hold +5.7 ps at FF and +16.1 ps at TT, in
both modes), ``clocks``, ``electrical``, ``crossings``, ``equiv``,
``rtl``, ``gatesim``, ``lvs``, ``ir`` (1.84% VDD, 2.24% VSS), ``power``
(67.4 mW), ``bench``, ``coverage``, ``mutants``, ``rebuilt`` and
``record``. ``frozen`` compares the base with itself here and reports no
change. The project's checks ``x-check``, ``scan-check``, ``cell-check``,
``power-check`` (idle 13.1%, partial load 57.2%) and ``floorplan-check``
passed, and ``make clock-report`` failed on ``clk`` insertion.

Run r25 then rebuilt the layout by one ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` from an empty build folder at commit d3918b3, in
101 minutes. Its ``6_final.def`` equals run r23's, and its sign-off run
ended ``SIGNOFF PASS sxe: 30 passed; not applicable: antenna, levels,
faults, record`` (``record`` wrote the same figures as the committed
file). ``make signoff`` ended ``FAIL`` on ``make clock-report`` alone.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement with the spare clusters, the clock tree, routing and GDS, and
builds the views. It then runs the whole ``signoff`` on the routed base and
the project's checks (clock report, four-state reset run, scan, cell
shares, power ratios and floorplan). Every step runs, and the target ends
with ``make signoff: PASS`` only when all of them pass; ``ECO=1`` runs the
timing ECO before the views and judges its layout. A base stage repeats
exactly at a fixed thread count: run r22 rebuilt release 1.4's routed base
bit for bit. Release 1.4 was judged at commit e83315a, release 1.3 at
commit 7c07b91, release 1.2 at commit ce6842c, and release 1.1 rebuilds
from commit 8a68343.
