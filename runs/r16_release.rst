Run r16: the release layout
===========================

Run r16 is the layout of release 1.0. It was built by ``make signoff`` on 8
threads from a clean checkout of commit 924ad54 with an empty build folder:
the frozen RTL with its one later change (commit 600ca41), run r10's
floorplan, the leaf split, the scan_en trunk repeaters and the spacing rule
on long clock nets only (run r15). The build folder was then kept while the
checkout moved on three times, and each ``make signoff`` found every stage
whose inputs were unchanged current:

* at 924ad54 it ran from synthesis to GDS and was stopped when the timing
  ECO began, since that commit's ECO routed the block twice;
* at 2e52cb8 (the ECO routes the block again from its guides) it ran the
  ECO, the views and a first sign-off run, which found 275 nets without
  parasitics, and was stopped in the project's checks;
* at 5e1bf45 (nets renamed apart from instances in the final stage, the ECO
  target built from files, the views of the renamed ECO layout committed) it
  ran the ECO's final stage again and a sign-off run with ``--record``, which
  failed routing and DRC on the ECO layout (below).

Release 1.0 is therefore the layout before the ECO (the ``base`` variant).
Its final stage was run again at 5e1bf45 to rename the nets, its views were
built with ``make views FINAL_RESULTS=...base`` and committed (02fddbf), and
``signoff run -D variant=base --record``, ``signoff run --release`` and the
project's checks were run on it at 02fddbf.

Flow
----

::

  [INFO FLW-0984] scan enable tree: 18 trunk repeaters
  [INFO FLW-0964] cts: spacing rule cleared on 333 short clock nets, kept on 37
  [INFO FLW-0965] cts: 168 leaf clock nets crossing the macro row split with 312 buffers
  [INFO RSZ-0032] Inserted 3611 hold buffers.
  cts after repair: slow setup WNS      0.4 TNS        0.0  hold WNS    39.1 TNS      0.0 ps
  cts after repair: fast setup WNS    115.2 TNS        0.0  hold WNS    12.9 TNS      0.0 ps
  global route: slow setup WNS     -2.1 TNS       -6.3  hold WNS    38.2 TNS      0.0 ps
  global route: fast setup WNS    114.7 TNS        0.0  hold WNS    14.1 TNS      0.0 ps
  markers after each pass: 19357, 2928, 1887, 59, 11, 9, 9, 3, 0
  Total wire length = 517600 um: M2 103748, M3 162710, M4 94692, M5 62066,
  M6 87688, M7 6693
  final: slow setup WNS     -4.3 TNS       -4.3  hold WNS    27.8 TNS      0.0 ps
  final: fast setup WNS    118.8 TNS        0.0  hold WNS     4.8 TNS      0.0 ps

With global-route wires two register clock pins read over 60 ps of slew at
SS and none over 100 ps (run r10: 185 and 114). Hold at FF after global
route was +14.1 ps with no endpoint left by the repair (r10: -19.4 ps), and
after extraction +4.8 ps (r10: -11.8 ps). Detailed routing ended clean after
nine passes in 43 minutes at a peak of 26.0 GB (run r10: eleven passes, 177
minutes, 28.9 GB). No pass stalled on one spot: the forty short gated roots
by the field unit's copy gates that held r10's route now route without the
double-spacing rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r10
     - Run r16
   * - Register clock pins over 60 ps at global route, slow
     - 185
     - 2
   * - Hold WNS after global route, fast
     - -19.4 ps
     - +14.1 ps
   * - Setup WNS after global route, slow
     - -2.9 ps
     - -2.1 ps
   * - Detailed route passes, time and peak memory
     - 11, 177 min, 28.9 GB
     - 9, 43 min, 26.0 GB
   * - Hold WNS after extraction, fast (flow's report)
     - -11.8 ps
     - +4.8 ps
   * - Setup WNS after extraction, slow (flow's report)
     - +1.0 ps
     - -4.3 ps (one endpoint)
   * - ``clk`` insertion min, mean and max at SS, extracted
     - 215.8, 302.4, 406.3 ps
     - 213.7, 295.8, 393.5 ps

Timing ECO
----------

The ECO (``flow/eco.tcl`` of commit 2e52cb8, margins 5 ps for setup and
10 ps for hold) read the routed database, extracted it and re-read the
working constraints. It read setup at -29.6 ps on 9 endpoints at SS, where
the flow's final report and sign-off (a scratch ``signoff run --only`` on the
layout before the ECO) read -4.3 ps on one endpoint; the views' constraint
session, which also re-reads the working constraints with both corners
loaded, read -29.6 ps too. The difference was not traced. The repair resized
14 cells, swapped pins on one and inserted 26 hold buffers. Every signal
wire was then removed and the block routed again from its guides::

  eco before: slow setup WNS    -29.6 TNS      -57.2  hold WNS    38.9 TNS      0.0 ps
  eco before: fast setup WNS    118.8 TNS        0.0  hold WNS     4.8 TNS      0.0 ps
  [INFO FLW-0991] eco: 50 new or resized cells, 67931 nets to route again
  markers after each pass: 19162, 2686, 1685, 60, 3, 3, 0
  detailed route: 39 min 45 s, peak 26.6 GB
  eco after: slow setup WNS      8.5 TNS        0.0  hold WNS    45.5 TNS      0.0 ps
  eco after: fast setup WNS    118.3 TNS        0.0  hold WNS     9.2 TNS      0.0 ps

The first sign-off run on the ECO layout found 275 nets without
parasitics, all of them nets of the split buffers that carried another
buffer's instance name (``insert_buffer`` counts instances and nets
apart), which a SPEF reader takes for that instance's pins. Commit 0cc721d
renames such nets in the final stage (278 in this layout) and makes the
``eco`` target rebuild its parts from their inputs, so the final stage of
the ECO variant alone ran again::

  [INFO FLW-0995] final: 278 nets renamed apart from instances
  final: slow setup WNS      8.5 TNS        0.0  hold WNS    23.5 TNS      0.0 ps
  final: fast setup WNS    118.3 TNS        0.0  hold WNS     3.2 TNS      0.0 ps

The second sign-off run, on the renamed ECO layout (commit 5e1bf45, with
``--record``), passed slack, parasitics and 22 other groups and failed
routing and DRC::

  SIGNOFF FAIL sxe (not signed off): 24 passed; failed: routing, drc; open: lvs,
  clocks, electrical; not applicable: frozen, antenna, levels, faults, record
  fail rules/Min_Area/M2: 21584 ...
  fail rule/V1.M2.EN.2: 20519 of 'enclosure of V1 by M2 on one side : 5nm' ...
  note: no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it

The ECO script extracted the routed block before it wrote the database, and
the extraction had dropped the router's patches. Commit 16d9498 writes the
database first. That ECO has not been run yet: a run on a copy of this
database was started and stopped after two minutes, to keep the memory for
the release's sign-off, and the figures recorded by this sign-off run were
not committed. Release 1.0 is therefore run r16's layout before the ECO (the
``base`` variant), with the final stage run again to rename the nets, and
its views come from that layout (``make views FINAL_RESULTS=...base``)::

  [INFO FLW-0995] final: 278 nets renamed apart from instances
  final: slow setup WNS     -4.3 TNS       -4.3  hold WNS    27.8 TNS      0.0 ps
  final: fast setup WNS    118.8 TNS        0.0  hold WNS     3.8 TNS      0.0 ps

.. image:: r16_route.png
   :width: 600

The picture is the final layout's cells (``make final-picture``).

Sign-off of the release layout
------------------------------

``signoff run signoff/sxe.toml -D variant=base --record`` at commit 02fddbf,
on 8 threads::

  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.004284 ns (at least 0), u_lanes.g_lane[2].g_filter[0].u_bilinear.row_fraction_y[6]$_DFF_P_/QN
        to u_lanes.g_lane[2].g_filter[0].u_bilinear.result[18]$_DFF_P_/D; 1 of 17604 endpoints miss
  OPEN  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.087036 ns (at most 0.04705), ...g_lane[0].second[26]$_DFF_P_/CLK at 0.3626, mean 0.2755; 2 of 632 port registers over
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 50 pins over; worst _088359_/A 0.3435 ns (at most 0.32)
  figures: synth_cells=60171 cell_area_um2=9453.1 wire_length_um=5.176e+05 power_mw=66.578
           setup_slack_ns=-0.004284 hold_slack_ns=0.004439
  SIGNOFF OPEN sxe (not signed off): 26 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, levels, faults, record

Clock-pin slew passes (42.6 ps at TT at most, no pin over 60 ps; run r10 had
248.1 ps on 181 pins), and the scan enable trunk no longer appears among the
slew misses. DRC, LVS, routing and IR drop (VDD 1.90%, VSS 2.22%) pass. The
project's checks on the same layout: ``clk`` insertion at SS 213.7, 296.1
and 394.4 ps (least, mean, most; over the cap), ``ctl_clk`` 315.1 ps at
most; SLVT 12.11%, gated flops 98.43%; 32 chains shifted in simulation;
idle 10.3% and partial load 55.9% of 24.06 mW full load; utilization 53.4%;
the four-state reset run passed.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run r10
     - Run r16
   * - Setup at SS
     - +1.0 ps
     - -4.3 ps on one endpoint
   * - Hold at FF
     - -11.8 ps on 4 endpoints
     - +4.4 ps
   * - Clock-pin slew at TT
     - 248.1 ps, 181 pins over
     - 42.6 ps, none over
   * - Port register clock from the mean, SS
     - 50.8 ps on one register
     - 87.0 ps on two registers
   * - Pins over the slew limit at SS
     - 61 (scan enable trunk)
     - 50 (data nets)
   * - Groups passed
     - 24
     - 26

What went unchecked: the corrected ECO (commit 16d9498) has not been run,
so the setup miss stands; the two port registers and the data-net slew have
no fix yet; and the ECO session read setup 25 ps worse than sign-off, which
was not traced.
