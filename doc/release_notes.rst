Release notes, sxe 1.3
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

Release 1.3 is the layout of run r20, built from the sources with the spare
cells, the clock stage and the two-round timing ECO of release 1.2's
successor flow. It is not signed off: ``routing`` and ``drc`` stay open on corner-spacing markers of the ECO's route, and ``clk`` insertion misses its cap at a spare flop (below). Release 1.1 stays the last signed-off release.

What changed from release 1.2
-----------------------------

* Realignment after a core reset. The three input streams now realign on
  one frame, the first whose first beat none of them had taken before the
  reset. Before, each stream took its own next beat with ``tuser``, so a
  stream whose source was behind (or two resets within one frame time)
  left the field one frame out of step with the frames until the next
  reset. Sources may run on through ``rst_n`` alone from any point. Sources
  that restart at a frame start must be reset with both resets together
  (specification, clocks, resets and modes).
* Shift-mode timing. The shift constraints leave ``scan_en`` free, so that
  every flop behind a clock gate is timed at the shift period. Before, the
  case value on ``scan_en`` stopped the clock at every gate, and only the
  ungated flops and the ports were timed in shift mode.
* Flow. Clock nets route on M5 to M7, and the timing ECO routes only the
  nets that it changes, around the other wires held as special wiring, in
  up to two rounds, and then routes the nets of the router's own markers in
  its own database.
* The interface and the specification now state when each input stream is
  ready while it realigns, ``STATUS``'s reset value and bits, a read after
  a write before its response, an output beat in the cycle that ``rst_n``
  asserts, the band period's hand-over cycles, the reference workload and
  the sign of disparity.

Open items
----------

* Routing and DRC. The held-wire ECO leaves corner-spacing violations
  between the wires that it routes and the wires that it holds (signoff
  ``routing`` 412 markers: M2 128, M3 280, M4 4, ``drc`` 152 on the 84 windows that it ran: M2.S.6 46, M3.S.6 106). The ECO's last step, which
  routes the marked nets in its own database, stopped in both timing rounds
  on DRT-1231 at a pin whose net it had not released, and the held-wire
  result stayed.
* ``clk`` insertion at SS is 422.2 ps at a spare flop, against 350 ps,
  because the held-wire route moved that flop's leaf and split nets onto
  lower layers.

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

The whole ``signoff`` run on run r20's ECO layout, with ``--record``, at
commit 7c07b91 ended::

  SIGNOFF OPEN sxe (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

``routing``, ``drc`` and ``make clock-report`` (``clk`` insertion 422.2 ps)
stand in ``signoff/pending``. Every other group passed, among them
``slack`` (setup +8.4 ps at SS, hold +7.9 ps at FF and +18.1 ps at TT, in
both modes), ``clocks`` (every port register within its window, clock-pin
slew 58.4 ps at TT), ``electrical``, ``crossings``, ``frozen`` (ports,
pins, pin order, outline, logic and placement kept against the routed
base; 228 cells added, 4 resized, none moved or removed, 1,786 nets
rerouted), ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``ir`` (2.37%),
``bench``, ``coverage``, ``mutants`` and ``rebuilt``. ``record`` wrote the
run's figures to ``runs/signoff.csv``. The project's checks ``x-check``, ``scan-check``,
``cell-check``, ``power-check`` (idle 13.6%, partial load 57.5%) and
``floorplan-check`` passed, and ``make clock-report`` failed on ``clk``
insertion.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement with the spare clusters, the clock tree, routing, GDS and the
two-round ECO, and builds the views. It then runs the whole ``signoff`` on
the ECO's layout and the project's checks (clock report, four-state reset
run, scan, cell shares, power ratios and floorplan). Every step runs, and
the target ends with ``make signoff: PASS`` only when all of them pass. Run
r20's stages were built from an empty build folder at commit 159ce43 in 4
hours 15 minutes on 8 threads, and judged at commit 7c07b91, which changes
only the bench, the documents, the committed views and the shift
constraints. Of these only the shift constraints reach the flow, in the
placement gate, which ran again and passed, and in the views. Release 1.1 rebuilds
from commit 8a68343, and release 1.2 was judged at commit ce6842c.
