Release notes, sxe 1.2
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

Release 1.2 makes the layout ready for a functional change in metal only.
The RTL is that of release 1.1. Its layout is run r18's, built with spare cells; it is not signed off.

What changed from release 1.1
-----------------------------

* Spare cells. 87 clusters of 15 cells (inverters, a buffer, NAND2, NOR2,
  AOI21, OAI21, AOI22, OAI22, XOR2, one scan flop and a low and a high tie)
  stand on a 20 um grid over the band above the macro row and down each
  space of the row, so every cell of the function lies within 20 um of a
  cluster. The specification derives the pitch from the tightest clock-gate
  enable, and the integration notes list the clusters for planning changes.
  The spares are 1,305 cells, 2.1% of the cells and 1.7% of the cell area,
  and are counted apart from the function's cells.
* Clock. The clock stage finds the tree builder's padding by its structure
  and makes the gate and leaf lifts that run r17's ECO made after routing,
  right after the leaf split, on global-route parasitics. Those moves did
  not close the insertion cap (below), so the ECO keeps its clock step,
  which repeats them on the routed layout's extraction when it still
  misses.
* ECO. The timing ECO keeps every cell of the routed base in place: it
  undoes any resize to another width, locks the base around legalization
  and repairs setup by threshold swaps, pin swaps, cloning and buffers.
  ``signoff/sxe.toml`` has a ``[frozen]`` table against the routed base
  that keeps ports, pins, pin order, outline, logic, placement and the clock
  tree. A route of only the changed nets is built in (``ECO_ROUTE=changed``)
  but is not what this release used (below).
* Abstract. The LEF's M8 and M9 obstructions leave the supply pins open,
  and the views check fails on a supply pin under an obstruction of its own
  layer (it fails on release 1.1's abstract: 23 of 23 shapes of each rail).

Open items
----------

* ``clk`` insertion at SS is 375.9 ps on the ECO layout (400.0 ps on the
  routed base), against 350 ps, and port registers lie outside their
  47.05 ps window (3 at SS, 51.0 ps; 7 at TT and FF, 59.0 ps). The clock
  stage's moves and the ECO's clock step did not close them on the tree
  with spare cells (run r18's records).
* Hold misses at FF (-28.9 ps, 25 endpoints) and TT (-8.6 ps), and 21 pins
  are over the 320 ps slew limit at SS (18 at FF). The timing ECO repaired
  on the routed base's wires and then routed every net again, which moved
  the clock and the data wires; a second timing round has not been run.
* The ECO routes the whole block again; the route of only the changed nets
  failed in three attempts.
* One ``make signoff`` from an empty build folder at the release commit has
  not been run.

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

The whole ``signoff`` run on run r18's ECO layout, with ``--record``, at
commit ce6842c (whose committed views are that layout's), ended::

  SIGNOFF FAIL sxe (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: antenna, levels, faults, record

The three failed groups and ``make clock-report`` (``clk`` insertion
375.9 ps) stand in ``signoff/pending``. Every other group passed, among
them ``frozen`` (ports, pins, pin order, outline, logic, placement and
clock tree kept against the routed base; 146 cells added, 14 resized, none
moved or removed, 37,203 nets rerouted), ``equiv``, ``rtl``, ``gatesim``,
``structure``, ``drc``, ``lvs``, ``routing``, ``ir`` (2.32%) and
``rebuilt``. The project's checks ``x-check``, ``scan-check``,
``cell-check``, ``power-check`` (idle 12.9%, partial load 57.2%) and
``floorplan-check`` passed. Release 1.1 stays the signed-off release.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement with the spare clusters, the clock tree with its moves, routing,
GDS and the two-step ECO, and builds the views. It then runs the whole
``signoff`` on the ECO's layout and the project's checks (clock report,
four-state reset run, scan, cell shares, power ratios and floorplan). Every
step runs, and the target ends with ``make signoff: PASS`` only when all of
them pass. Release 1.1 rebuilds from commit 8a68343. At the head of the
repository ``make signoff`` builds run r19's flow (clock nets on M5 to M7,
an ECO that routes only the nets that it changes, in two timing rounds),
whose layout differs from release 1.2's. Its sign-off at commit 896c73c
met setup, hold, the clock caps and every other check but ``routing`` and
``drc``, which stay open on 300 corner-spacing markers of the held-wire
route (the README's open items); ``views/`` at the head holds run r19's
views, and release 1.2's are those of commit ce6842c.
