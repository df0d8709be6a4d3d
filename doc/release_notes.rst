Release notes, sxe 1.0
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

Release 1.0 is **not signed off**. Its layout is run r16's before the
timing ECO, and its figures come from that layout.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views``: the GDS, the LEF abstract, Liberty models at SS, TT and FF,
netlists with and without supply pins, the SPEF and a standalone SDC for
each mode. The kit has one extraction model, so one SPEF serves every
corner. The release's views were built from the layout before the ECO
(``make views FINAL_RESULTS=build/flow/results/asap7/sxe/base``), and the
LEF and the Liberty models are committed under ``views/``. The SRAM macros are black boxes in the GDS, and their views are
the kit's typical-only ones, so every figure that rests on them is an
estimate.

Sign-off status
---------------

The whole ``signoff`` run on the release layout, in both modes at SS, TT and
FF, with ``--record``, ended::

  SIGNOFF OPEN sxe (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Every item that failed stands in ``signoff/pending`` with its figure and
cause. ``antenna`` does not apply because the kit has no antenna rules, and
``record`` wrote the run's figures to ``runs/signoff.csv`` without comparing
them.

``signoff run signoff/sxe.toml --release``, which accepts no open item, was
run on the release layout. Its verdict::

  SIGNOFF FAIL sxe (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

With ``--release`` the open items count as failures, so the three groups
that stand on the pending list fail there.

Met in run r16
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target or check
     - Limit
     - Run r16
     - Measured by
   * - Sustained throughput, reference workload
     - at least 1.6 pixels a cycle
     - 2.137
     - ``signoff`` bench
   * - Latency, last input beat to first output beat
     - at most 22 cycles
     - 20
     - ``signoff`` bench, ``workload``
   * - Hold at FF, 8 ps uncertainty
     - no violation
     - +4.4 ps, extracted
     - ``signoff`` slack
   * - ``ctl_clk`` insertion delay at SS
     - at most 420 ps
     - 315.1 ps
     - ``make clock-report``
   * - Clock-pin slew
     - at most 60 ps
     - 42.6 ps at TT, no pin over
     - ``signoff`` clocks
   * - Static IR drop
     - at most 3% a rail
     - ``VDD`` 1.90%, ``VSS`` 2.22% (estimates)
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
     - 12.11%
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

Open in run r16
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Run r16
     - Cause
   * - Setup at SS (``signoff`` slack)
     - -4.3 ps on one endpoint, a bilinear filter's ``row_fraction_y`` to
       ``result``
     - The timing ECO met it (+8.5 ps), but its script wrote the database
       after extraction, which dropped the router's patches, and that
       layout failed routing and DRC. The script now writes first; that ECO
       has not been run yet.
   * - Port register skew (``signoff`` clocks)
     - 2 of 632 port registers up to 87.0 ps from the mean at SS against
       47.05 ps (75.7 ps at TT, 69.9 ps at FF)
     - They are capture registers at the ends of scan chains, on a leaf net
       that is split at the macro row. They sit one buffer level below
       their neighbours, and no skew repair follows the split.
   * - Slew on data nets (``signoff`` electrical)
     - 50 pins over 320 ps at SS, worst 343.5 ps, 8 at TT and 20 at FF
     - The nets lie in and near the capture channels, and their routed
       wires came out longer than global routing estimated. The repair after
       global routing does not see them.
   * - ``clk`` insertion delay at SS (``make clock-report``)
     - 394.4 ps at most against 350 ps, mean 296.1 ps
     - Splitting the leaf nets at the macro row (runs r15 and r16) cut the
       clock-pin slew but not the trunk above the clock gates, which arrive
       at 225.8 ps on the median. The capture logic in the macro channels
       (runs r11 and r12) and macro pairs back to back (run r14) missed the
       cap too.

Known weaknesses that no check fails: the ECO session and the views'
constraint session, which re-read the working constraints with both
corners loaded, read setup at SS 25 ps worse than sign-off and the flow's
final report do; the cause has not been traced.

Power
-----

``make power-check`` measured the release layout with extracted parasitics
at the typical corner, on the testbench's sustained workload, idle and
partial-load runs. The idle and partial-load ratios above compare
standard-cell power only. With sources valid in half the cycles at random,
the cells draw 80.3% of full load (information only).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Full load
     - Power
     - Basis
   * - Standard cells, without the SRAM macros
     - 24.06 mW
     - measured
   * - Nets that the macros drive
     - 0.35 mW
     - measured
   * - Nine macros at the specification's assumed 3.5 mW each
     - 31.50 mW
     - assumed
   * - Total with the macros
     - 55.91 mW
     - estimate
   * - ``signoff`` power
     - 66.58 mW
     - estimate

Of the 24.06 mW of standard cells, 0.19 mW charges the macros' input pins,
whose capacitance only the typical-only views give. The ``signoff`` figure
adds the assumed 3.5 mW to each macro's view power (10.6 mW by the views),
so it errs high, and the static IR drop above rests on it.

Not run
-------

Run r16 was built by ``make signoff`` from a clean checkout, in the starts
that its run record describes. The release layout's final stage, views,
whole ``signoff`` run and project checks were run by their own commands on
the layout before the ECO, because ``make signoff`` judges the ECO's layout
when one exists. The ECO with the corrected script has not been run.

Rebuilding
----------

``make signoff`` builds the block from the sources through synthesis,
placement, the clock tree, routing, GDS and the timing ECO, and builds the
views. It then runs the whole ``signoff`` on the ECO's layout, or on the
flow's own final stages when the ECO fails, and the project's checks (clock
report, four-state reset run, scan, cell shares, power ratios and
floorplan). From a clean checkout every stage is built. In a kept build
folder a stage is built again when one of its inputs has changed. Every
step runs, and the target ends with ``make signoff: PASS`` only when all of
them pass. It takes hours. The detailed route of run r16 took 43 minutes
on 8 threads and peaked at 26.0 GB.
