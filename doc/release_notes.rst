Release notes, sxe 1.1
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

Release 1.1 is **signed off**. Its layout is run r17's: run r16's layout,
rebuilt from a clean checkout, after the two-step timing ECO on the routed
database. Its figures come from that layout. Release 1.0 was run r16's
layout before its ECO and was not signed off; its four open items (setup at
SS, the port registers' clock window, data-net slew and ``clk`` insertion)
are closed in this release.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views``: the GDS, the LEF abstract, Liberty models at SS, TT and FF
(each written in a session of its own corner, with no port drivers),
netlists with and without supply pins, the SPEF and a standalone SDC for
each mode. The kit has one extraction model, so one SPEF serves every
corner. The LEF and the Liberty models of the release layout are committed
under ``views/``; the LEF is unchanged from release 1.0, since the ECO moves
no pin. The SRAM macros are black boxes in the GDS, and their views are the
kit's typical-only ones, so every figure that rests on them is an estimate.

Sign-off status
---------------

The whole ``signoff`` run on the release layout, in both modes at SS, TT and
FF, with ``--record``, at commit 55b7317, ended::

  SIGNOFF PASS sxe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` is empty. ``antenna`` does not apply because the kit has
no antenna rules, and ``record`` wrote the run's figures to
``runs/signoff.csv`` without comparing them.

``signoff run signoff/sxe.toml --release``, which accepts no open item, was
run on the same layout at the same commit (own output folder). Its
verdict::

  SIGNOFF PASS sxe: 30 passed; not applicable: frozen, antenna, levels, faults

Met in run r17
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target or check
     - Limit
     - Run r17
     - Measured by
   * - Sustained throughput, reference workload
     - at least 1.6 pixels a cycle
     - 2.137
     - ``signoff`` bench
   * - Latency, last input beat to first output beat
     - at most 22 cycles
     - 20
     - ``signoff`` bench, ``workload``
   * - Setup at SS, 5% OCV, 30 ps uncertainty
     - no violation
     - +6.7 ps, extracted
     - ``signoff`` slack
   * - Hold at FF, 8 ps uncertainty
     - no violation
     - +8.3 ps, extracted
     - ``signoff`` slack
   * - ``clk`` insertion delay at SS
     - at most 350 ps
     - 340.8 ps (mean 293.7 ps)
     - ``make clock-report``
   * - ``ctl_clk`` insertion delay at SS
     - at most 420 ps
     - 315.1 ps
     - ``make clock-report``
   * - Clock-pin slew
     - at most 60 ps
     - 43.4 ps at TT, no pin over
     - ``signoff`` clocks
   * - Port registers' clock from the mean
     - at most 47.05 ps
     - 33.3 ps at SS, 28.6 ps at TT, 26.4 ps at FF
     - ``signoff`` clocks
   * - Slew, capacitance and fanout
     - Liberty's limits (slew 320 ps)
     - no pin over at any corner
     - ``signoff`` electrical
   * - Static IR drop
     - at most 3% a rail
     - ``VDD`` 1.94%, ``VSS`` 2.26% (estimates)
     - ``signoff`` ir
   * - DRC, LVS, routing, parasitics
     - clean
     - clean
     - ``signoff`` drc, lvs, routing, parasitics
   * - Equivalence, crossings, gate-level simulation
     - pass
     - pass, no crossing
     - ``signoff`` equiv, crossings, gatesim
   * - Coverage and mutants
     - 90% of lines and branches, mutant bars
     - 100% of lines and branches, mutants passed
     - ``signoff`` coverage, mutants
   * - SLVT share of cells
     - at most 28%
     - 12.14%
     - ``make cell-check``
   * - Flops behind clock gates
     - at least 90%
     - 98.43%
     - ``make cell-check``
   * - Scan chains
     - at most 500 flops each
     - 32 chains, longest 260, every chain shifted
     - ``make scan-check``
   * - Idle power, standard cells
     - at most 15% of full load
     - 10.3%
     - ``make power-check``
   * - Partial-load power, standard cells
     - at most 60% of full load
     - 55.9%
     - ``make power-check``
   * - Utilization at the start
     - 54%
     - 53.4%
     - ``make floorplan-check``
   * - No control output unknown after reset
     - pass
     - pass
     - ``make x-check``

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The ECO moved the clock pins of six lane clock gates off the tree builder's
delay buffers and lifted nine leaf buffers up their own gated branches, so
the registers below them are clocked earlier; it added 55 buffers for slew
(ten of them beside drivers that repair_design left over the limit),
resized 25 cells and added 135 hold buffers. Run r17's record lists each move. The clock
tree is otherwise the tree builder's, with the leaf split of release 1.0.

Known weaknesses that no check fails: the slack margins are small (setup
+6.7 ps at SS, hold +8.3 ps at FF), and the ECO's own figures between its
clock moves leave out the moved pins' new wires, which is why it routes the
block twice.

Power
-----

``make power-check`` measured the release layout with extracted parasitics
at the typical corner, on the testbench's sustained workload, idle and
partial-load runs. The idle and partial-load ratios above compare
standard-cell power only. With sources valid in half the cycles at random,
the cells draw 80.2% of full load (information only).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Full load
     - Power
     - Basis
   * - Standard cells, without the SRAM macros
     - 24.03 mW
     - measured
   * - Nets that the macros drive
     - 0.35 mW
     - measured
   * - Nine macros at the specification's assumed 3.5 mW each
     - 31.50 mW
     - assumed
   * - Total with the macros
     - 55.89 mW
     - estimate
   * - ``signoff`` power
     - 66.55 mW
     - estimate

Of the 24.03 mW of standard cells, 0.19 mW charges the macros' input pins,
whose capacitance only the typical-only views give. The ``signoff`` figure
adds the assumed 3.5 mW to each macro's view power (10.6 mW by the views),
so it errs high, and the static IR drop above rests on it.

How it was run
--------------

Run r17's base layout was built by ``make final`` from a clean checkout of
commit 29ff7fc with an empty build folder (its final netlist is byte-equal
to run r16's). In that build folder, ``make eco`` and ``make views`` ran at
commit 234e7d1, and at commit 55b7317, which commits those views and the
empty pending list, the steps that ``make signoff`` runs after the views
were run by their own commands: ``signoff run ... -D variant=eco
--record`` side by side with ``make clock-report``, ``x-check``,
``scan-check``, ``cell-check``, ``power-check`` and ``floorplan-check``. One
``make signoff`` from an empty build folder at the release commit has not
been run as a whole.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement, the clock tree, routing, GDS and the two-step ECO, and builds the
views. It then runs the whole ``signoff`` on the ECO's layout, or on the
flow's own final stages when the ECO fails, and the project's checks (clock
report, four-state reset run, scan, cell shares, power ratios and
floorplan). From a clean checkout every stage is built. In a kept build
folder a stage is built again when one of its inputs has changed. Every
step runs, and the target ends with ``make signoff: PASS`` only when all of
them pass. From an empty build folder it takes about three and a half hours
on 8 threads; each of the three detailed routes (the flow's and the ECO's
two) takes about 35 to 45 minutes and peaks near 28 GB.
