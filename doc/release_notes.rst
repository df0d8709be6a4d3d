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

Release 1.0 is **not signed off**. Its figures come from run r10, the
current final layout, and will be replaced by those of the release run.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views``: the GDS, the LEF abstract, Liberty models at SS, TT and FF,
netlists with and without supply pins, SPEF for each corner and a
standalone SDC for each mode. The kit has one extraction model, so one SPEF
file serves every corner. The LEF and the Liberty models are also committed under
``views/``. The SRAM macros are black boxes in the GDS, and their views are
the kit's typical-only ones, so every figure that rests on them is an
estimate.

Sign-off status
---------------

The last whole ``signoff`` run, on run r10's final database and GDS in both
modes at SS, TT and FF, ended::

  SIGNOFF FAIL sxe (not signed off): 25 passed; failed: record; open: slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` failure was its own pending row, which that run made stale and
which has since been removed. ``antenna`` does not apply because the kit has
no antenna rules.

Met in run r10
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target or check
     - Limit
     - Run r10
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
     - +1.0 ps, extracted
     - ``signoff`` slack
   * - ``ctl_clk`` insertion delay at SS
     - at most 420 ps
     - 314.6 ps
     - ``make clock-report``
   * - Static IR drop
     - at most 3% a rail
     - ``VDD`` 1.97%, ``VSS`` 2.19% (estimates)
     - ``signoff`` ir
   * - DRC, LVS, routing
     - clean
     - clean, no router marker
     - ``signoff`` drc, lvs, routing
   * - Equivalence, crossings, gate-level simulation
     - pass
     - pass, no crossing
     - ``signoff`` equiv, crossings, gatesim
   * - Coverage and mutants
     - 90% of lines and branches, mutant bars
     - 100% of lines and branches, 96.7% of mutants
     - ``signoff`` coverage, mutants
   * - SLVT share of cells
     - at most 28%
     - 11.81%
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
     - 11.1%
     - ``make power-check``
   * - Partial-load power, standard cells
     - at most 60% of full load
     - 56.3%
     - ``make power-check``
   * - Utilization at the start
     - 54%
     - 53.4%
     - ``make floorplan-check``
   * - No control output unknown after reset
     - pass
     - pass
     - ``make x-check``

Open in run r10
~~~~~~~~~~~~~~~

Each open item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Item
     - Run r10
     - Cause
   * - Hold at FF (``signoff`` slack)
     - -11.8 ps in both modes, 4 of 17,604 endpoints
     - Scan paths into capture registers whose clock comes late on a long
       leaf net.
   * - Clock-pin slew (``signoff`` clocks)
     - 248.1 ps at TT against 60 ps, 181 of 8,166 pins
     - Global routing takes leaf clock nets on M2 and M3 round the macros and
       through crowded rows.
   * - Port register skew (``signoff`` clocks)
     - one register 50.8 ps from the mean against 47.05 ps
     - Its leaf net is one of those above.
   * - ``clk`` insertion delay at SS (``make clock-report``)
     - 406.3 ps at most against 350 ps, mean 302.4 ps
     - The latest registers sit on the same leaf nets.
   * - Scan enable trunk slew (``signoff`` electrical)
     - 683 ps against 320 ps, 61 pins at SS
     - The port buffer drives long wires to the 8 trunk buffers, and repair
       after global routing passes them by because ``scan_en`` is held by
       case analysis.
   * - Leaf clock routing
     - 186 register clock pins over 60 ps at SS, worst 262.7 ps, after a
       route trial with higher M2 and M3 adjustments (global-route
       parasitics)
     - No fix has been found. Moving the capture logic into the macro
       channels (runs r11 and r12) made it worse.
   * - Timing ECO (``make eco``)
     - hold repaired in the session (15 hold buffers), but the detailed
       route reached 1,357,252 markers at 60% of its first pass and was
       stopped
     - The reloaded routed database seems to lose the other nets'
       global-route guides. ``make signoff`` judges the flow's own final
       stages while the ECO fails.
   * - Layout from the frozen RTL
     - no layout yet from commit 600ca41
     - The one RTL change after the freeze keeps the tile decode registers
       under their names. The function and the flop count are unchanged.

Power
-----

``make power-check`` measured run r10's final layout with extracted
parasitics at the typical corner, on the testbench's sustained workload,
idle and partial-load runs. The idle and partial-load ratios above compare
standard-cell power only.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Full load, run r10
     - Power
     - Basis
   * - Standard cells, without the SRAM macros
     - 23.39 mW
     - measured
   * - Nets that the macros drive
     - 0.32 mW
     - measured
   * - Nine macros at the specification's assumed 3.5 mW each
     - 31.50 mW
     - assumed
   * - Total with the macros
     - 55.21 mW
     - estimate
   * - ``signoff`` power
     - 65.9 mW
     - estimate

Of the standard cells' 23.39 mW, 0.19 mW charges the macros' input pins,
whose capacitance only the typical-only views give. The ``signoff`` figure
adds the assumed 3.5 mW to each macro's view power, so its 42.2 mW of macro
power holds the views' 10.7 mW on top of the assumed 31.5 mW. The static IR
drop above rests on that figure and errs high.

Not run
-------

``make signoff`` has not yet run as a whole from a clean checkout. Run r10
was built with ``make final``, and ``signoff`` and the project's checks were
run on its database in separate steps. The timing ECO has no result, so no
layout has had its hold repaired after routing.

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
them pass. It takes hours. The detailed route of run r10 took 177 minutes
on 8 threads and peaked at 28.9 GB.
