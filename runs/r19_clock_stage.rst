Run r19, clock stage: where the late branches lose their time
=============================================================

Run r18's tree missed the ``clk`` insertion cap of 350 ps at SS in every
form of pin lift tried (run r18's clock-stage record). Run r19 first read
where the late branches spend their delay, on run r18's ECO layout
(extracted) and on run r18's clock-stage result (``4_cts.odb``) routed
globally afresh, and then changed the clock routing layers.

The late branches
-----------------

On run r18's ECO layout the worst hold path at FF, a scan path into a
capture lane of strip 1, showed the capture clock's gate 84.9 ps after its
leaf buffer, against 20 to 30 ps for a gate beside its driver::

       10   57.9   16.2   30.7  104.1 ^ clkbuf_leaf_9_clk/Y (BUFx24_ASAP7_75t_SL)
        1    3.0   14.7   84.9  189.0 ^ u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[0].u_lane_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)

``clknet_leaf_9_clk`` drives ten loads with 159.35 um of wire (123.15 um
on M5, 33.77 um on M4). Its driver stands at (161.5, 51.8) um and six of
its lane gates in the next channel, in one column at x = 184.4 um. On a
fresh global route of run r18's clock-stage result, the wire from a clock
driver to each gate's clock pin read, at SS (latest first)::

  gate wire   60.1 ps u_lanes.g_strip\[1\].g_bank\[2\].u_capture.g_lane\[0\].u_lane_gate.u_icg at 184.4 31.9 from clkbuf_leaf_9_clk at 161.5 51.8
  gate wire   60.1 ps u_lanes.g_strip\[1\].g_bank\[1\].u_capture.g_lane\[0\].u_lane_gate.u_icg at 184.4 32.9 from clkbuf_leaf_9_clk at 161.5 51.8
  gate wire   60.0 ps u_lanes.g_strip\[1\].g_bank\[3\].u_capture.g_lane\[0\].u_lane_gate.u_icg at 184.4 33.5 from clkbuf_leaf_9_clk at 161.5 51.8
  gate wire   59.7 ps u_lanes.g_strip\[1\].g_bank\[3\].u_capture.g_lane\[2\].u_lane_gate.u_icg at 184.4 36.7 from clkbuf_leaf_9_clk at 161.5 51.8
  gate wire   58.4 ps u_lanes.g_strip\[1\].g_bank\[2\].u_capture.g_lane\[2\].u_lane_gate.u_icg at 184.4 45.4 from clkbuf_leaf_9_clk at 161.5 51.8
  gate wire   55.3 ps u_lanes.g_strip\[1\].g_bank\[1\].u_capture.g_lane\[1\].u_lane_gate.u_icg at 184.4 59.1 from clkbuf_leaf_9_clk at 161.5 51.8
  gate wire   32.3 ps u_lanes.g_strip\[0\].g_bank\[2\].u_capture.g_lane\[2\].u_lane_gate.u_icg at  91.0 42.4 from clkbuf_leaf_11_clk at 64.5 41.6

Every later gate wire was under 23 ps. These six gates are those of the
port registers that missed the window in run r18 and of the scan inputs
that missed hold at FF.

Trials
------

Each trial started from run r18's ``4_cts.odb``, made its change, routed
the block globally afresh and read the ``clk`` registers on those
parasitics (4 threads each, about four minutes; baseline 395.2 ps, port
registers outside the 47.05 ps window: 1 at SS, 5 at FF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Trial
     - Latest register (ps)
     - Reading
   * - Feed buffer (BUFx12, SLVT) for the gates whose wire passes 30 ps,
       at the centroid of each group (3 feeds, 8 gates)
     - 392.4
     - The gates' own wire fell to under 23 ps, but the feed's input wire
       still took 63.7 ps with the buffer; the long wire stays.
   * - The same, feeds half way to the driver
     - 406.9
     -
   * - The same, feeds at the driver
     - 402.5
     -
   * - Clock nets on M5 to M7 (M4 to M7 before)
     - 360.0
     - No port register outside the window at SS or FF.
   * - Clock nets on M6 to M7
     - 336.5
     - The global router dropped the double-spacing rule of clock nets to
       relieve congestion (GRT-0273), and took twice as long.

The flow now routes clock nets on M5 to M7 (``MIN_CLK_ROUTING_LAYER``, and
``SXE_CLOCK_ROUTE_LAYERS`` in the clock stage, which the flow would
otherwise leave at the floorplan's setting); signal nets keep M2 to M7 and
the block's routing layers do not change. M6 to M7 was not taken, since the
global router had to give up spacing rules there.

In the run r19 flow
-------------------

Run r19 started from an empty build folder at commit 0bcaf89. Its clock
stage stopped at once (the flow clears ``MAX_ROUTING_LAYER`` before that
stage), and the stages from the clock stage on ran at commit 80104be, whose
only change is the clock stage's own copy of the clock layers
(``SXE_CLOCK_ROUTE_LAYERS``); 8 threads. The clock stage, on a fresh global
route after each step::

  cts before moves: clk insertion min 225.8 mean 316.3 max 404.3 ps over 8140 registers
  cts before moves: 719 port registers, 2 more than 47.05 ps from their clock's mean
  cts after gate lifts: clk insertion min 230.3 mean 316.5 max 384.9 ps
  cts: 6 clock gates and 44 leaf buffers lifted
  cts after moves: clk insertion min 226.6 mean 316.3 max 369.3 ps over 8140 registers
  cts after repair: clk insertion min 226.7 mean 315.9 max 369.1 ps over 8140 registers
  cts after repair: 719 port registers, 0 more than 47.05 ps from their clock's mean

Against run r18's stage (393.3, 387.2 and 393.7 ps at the same points), the
lifts now gain 35 ps and the repair keeps it.

At the global-route stage and on the routed base, extracted (the ECO's
first report, ``eco_timing.log``)::

  global route: clk insertion min 233.7 mean 315.9 max 366.5 ps over 8140 registers
  global route: 719 port registers, 0 more than 47.05 ps from their clock's mean
  eco timing before: clk insertion min 219.2 mean 298.1 max 355.1 ps over 8140 registers
  eco timing before: 719 port registers, 0 more than 47.05 ps from their clock's mean
  eco timing before: slow setup WNS      2.2 TNS        0.0  hold WNS    33.8 TNS      0.0 ps
  eco timing before: fast setup WNS    116.6 TNS        0.0  hold WNS     0.3 TNS      0.0 ps

The latest port register stood at +45.6 ps at SS and +38.0 ps at FF, inside
the 47.05 ps window. The base's detailed route took 45 minutes (peak
26.6 GB) and ended clean; global routing took about four minutes. The
latest register, 355.1 ps, still misses the 350 ps cap by 5.1 ps, against
400.0 ps on run r18's base; the ECO's lifts are run r19's ECO record.

.. figure:: r19_base_route.png

   Run r19's routed base (``6_final.def`` of the base variant), cells only,
   each spare cluster framed; written by ``make final-picture``.
