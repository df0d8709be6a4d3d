Release notes, sxe 1.4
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

Release 1.4 is the routed base of run r21, without the timing ECO. It is
not signed off: slew at 80 pins, one port register's clock, clock-pin slew
at 10 pins and ``clk`` insertion miss their limits, because the ECO that
repairs them on the routed base did not finish (below). Routing and DRC are
clean. Release 1.1 stays the last signed-off release.

What changed from release 1.3
-----------------------------

* Input streams take beats only in the load phase. Before, after a core
  reset the left-eye and history streams took the first beat of the frame
  that the streams realign on outside the load phase and held it, while the
  field stream waited for the load phase. Each ``rst_n`` while ``ENABLE``
  was 0 then moved left and history one frame further from the field, and
  after 8 such resets the field was computed from another frame. Now no
  input is ready outside the load phase, so resets with ``ENABLE`` clear
  move no stream, and your sources wait until ``ENABLE`` is set
  (specification, clocks, resets and modes).
* ``tuser`` on an input must mark the first beat of every frame and no
  other beat. Each stream counts these beats in every transfer, and the
  counts realign the streams after a core reset (specification, bands,
  frames and the load phase).
* Flow. The ECO's held-wire route no longer releases clock nets by the
  1 um boxes around its markers, and its route of the marked nets runs two
  iterations, retries a stop on DRT-1231 with that pin's net and puts the
  held-wire wires back when it leaves more markers. The ECO did not finish
  on this layout, so none of this is in the release.

Open items
----------

* Slew (signoff ``electrical``). 80 pins exceed 320 ps at SS (worst
  381.6 ps), 33 at TT and 48 at FF (worst 393.7 ps), in both modes. The
  timing ECO repairs such pins on the routed base, and its held-wire route
  did not converge in the field load's clock-gate area.
* Clocks (signoff ``clocks``). One ``clk`` port register sits 52.7 ps from
  the mean at SS, against the 47.05 ps window, and 10 clock pins of the
  left-eye input's index register have 81.7 ps of slew at TT, against
  60 ps.
* ``clk`` insertion at SS is 379.5 ps at a spare flop, against 350 ps
  (``make clock-report``). The ECO's lift of the 12 latest leaf buffers
  estimated 339.2 ps.
* No ``make signoff`` has run on this layout, because that target runs the
  ECO first, and no sign-off run started from an empty build folder at the
  judged commit (below).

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

``signoff run`` on run r21's routed base, with ``--record``, at commit
e83315a ended::

  SIGNOFF OPEN sxe (not signed off): 28 passed; open: clocks, electrical; not applicable: antenna, levels, faults, record

``clocks``, ``electrical`` and ``make clock-report`` (``clk`` insertion
379.5 ps) stand in ``signoff/pending``. Every other group passed, among
them ``routing`` (no violation) and ``drc``, ``slack`` (setup +0.3 ps at
SS, hold +2.2 ps at FF and +21.1 ps at TT, in both modes), ``crossings``,
``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``ir`` (2.12% VDD, 2.24% VSS),
``power`` (67.27 mW), ``bench``, ``coverage``, ``mutants`` and
``rebuilt``. ``frozen`` compares the base with itself here and reports no
change. ``record`` wrote the run's figures to ``runs/signoff.csv``. The
project's checks ``x-check``, ``scan-check``, ``cell-check``,
``power-check`` (idle 12.9%, partial load 57.2%) and ``floorplan-check``
passed, and ``make clock-report`` failed on ``clk`` insertion.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement with the spare clusters, the clock tree, routing, GDS and the
two-round ECO, and builds the views. It then runs the whole ``signoff`` on
the ECO's layout and the project's checks (clock report, four-state reset
run, scan, cell shares, power ratios and floorplan). Every step runs, and
the target ends with ``make signoff: PASS`` only when all of them pass. Run
r21's base stages were built from an empty build folder at commit 2c8f780
in 68 minutes on 12 threads (``NUM_CORES=12``). Its ECO, run again at
commit bc18d0c, was stopped, and ``make views`` and ``signoff run -D
variant=base`` judged the base at commit e83315a. Between those commits
only the ECO's scripts, the committed views, the pending rows and documents
changed, and no base stage reads them. Release 1.3 was judged at commit
7c07b91, release 1.2 at commit ce6842c, and release 1.1 rebuilds from
commit 8a68343.
