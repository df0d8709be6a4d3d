Run r17: the ECO that closes clocks, slew and slack
===================================================

Run r17 takes the routed layout of run r16 (release 1.0) through the timing
ECO on the routed database. Its base layout is run r16's own, rebuilt from a
clean checkout (below); what changed is the ECO, in three attempts. Each
attempt ran on 8 threads, one at a time, since the detailed route peaks at
about 28 GB.

The ECO now also moves clock pins, for two of run r16's open items:

* ``clk`` insertion. The latest registers (394.4 ps at SS against the
  specification's 350 ps) sat in the two lane branches of one capture bank
  whose clock gates the tree builder had put below two of its delay buffers
  (``delaybuf_0_clk``, ``delaybuf_1_clk``), and whose leaf nets the leaf
  split (``flow/cts_repair.tcl``) later gave one more buffer level. The
  padding that balanced those branches before the split made them the
  latest after it::

    u_lanes.g_strip[1].g_bank[1].u_capture.g_lane[1].u_lane_gate.u_icg clk 258 gclk 286 n 60 mean 360 max 394
        delaybuf_0_clk(219) delaybuf_1_clk(188) clkbuf_leaf_9_clk(157) clkbuf_1_1_0_clk(114) clkbuf_0_clk(63)
    u_lanes.g_strip[1].g_bank[1].u_capture.g_lane[0].u_lane_gate.u_icg clk 260 gclk 288 n 60 mean 357 max 389
        delaybuf_0_clk(219) delaybuf_1_clk(188) clkbuf_leaf_9_clk(157) clkbuf_1_1_0_clk(114) clkbuf_0_clk(63)

  (arrival in ps at SS at the gate's clock pin, its output, and the mean
  and latest of its registers; below, the buffers above the gate with the
  arrival at their outputs.) ``sxe_gate_lift`` in ``flow/port_clock.tcl``
  moves the clock pin of each gate whose registers end after 340 ps up past
  delay buffers only, to the lowest net whose estimate is within 320 ps;
  ``sxe_late_clock_fix`` then lifts the split buffers of registers still
  after 335 ps one or two levels up their own gated branch.

* The port registers' window. The two registers 87.0 ps after the mean
  (``...g_strip[1].g_bank[1].u_capture.g_lane[0].second[25]`` and
  ``second[26]``, the first and second flops of scan chain 20) are in the
  same bank: a split buffer on the far side of the macro below a leaf
  buffer. ``sxe_port_clock_report`` measures every port register against
  the mean as the port budgets do; its figures on run r16 equal sign-off's
  (mean 275.5 ps, +87.0 ps on the same two registers). The gate lift above
  takes them to +19 ps; ``sxe_port_clock_fix`` lifts any port register
  still more than 35 ps from the mean.

Two causes of the earlier ECO's odd figures were found on the way. The
functional constraints choose their port budgets' reference register from
the clock arrivals when they are read; read before the parasitics (as run
r16's ECO and views sessions did) they chose one 25 ps off, which is why
those sessions read setup at SS -29.6 ps on a port path where sign-off read
-4.3 ps. The ECO now reads them after the SPEF. And the ECO session set no
``set_dont_use``, so its repairs used the flow's barred cells.

Attempt a: one step, without the barred cells (commit 29ff7fc)
--------------------------------------------------------------

::

  [INFO FLW-0975] eco before: clk insertion min 213.7 mean 296.1 max 394.4 ps over 8053 registers
  [INFO FLW-0971] eco before: 719 port registers, 2 more than 47.05 ps from their clock's mean
  [INFO FLW-0976] gate lift: ...g_strip\[1\].g_bank\[1\].u_capture.g_lane\[1\].u_lane_gate.u_icg latest 394.4 ps: clock from delaynet_0_clk to clknet_leaf_9_clk, estimated 332.7 ps
  [INFO FLW-0976] gate lift: ...g_strip\[1\].g_bank\[1\].u_capture.g_lane\[0\].u_lane_gate.u_icg latest 388.6 ps: clock from delaynet_0_clk to clknet_leaf_9_clk, estimated 326.8 ps
  (four more gates, from 359.4, 349.8, 348.7 and 347.6 ps)
  [INFO FLW-0976] gate lift: u_lanes.g_lane\[0\].g_filter\[0\].u_bilinear.u_tap_gate.u_icg latest 344.1 ps, below no delay buffer
  (eight split buffers lifted for lateness, one for the port window)
  [INFO FLW-0975] eco lifted: clk insertion min 213.7 mean 293.0 max 334.9 ps over 8053 registers
  eco before: slow setup WNS     -4.3 TNS       -4.3  hold WNS   -13.9 TNS    -13.9 ps
  eco before: fast setup WNS    118.8 TNS        0.0  hold WNS   -37.8 TNS   -392.7 ps
  [INFO FLW-0992] eco before: 54 slew and 0 capacitance violations
  [INFO RSZ-0038] Inserted 37 buffers in 75 nets.
  [INFO FLW-0992] eco repaired: 5 slew and 0 capacitance violations
  [INFO RSZ-0032] Inserted 47 hold buffers.
  [INFO FLW-0991] eco: 196 new or resized cells, 68008 nets to route again
  markers after each pass: 18884, 2764, 1788, 66, 6, 3, 3, 0 (33 min 34 s, peak 28.6 GB)
  eco after: slow setup WNS    -55.2 TNS      -55.2  hold WNS    26.6 TNS      0.0 ps
  eco after: fast setup WNS    118.2 TNS        0.0  hold WNS    -1.6 TNS     -2.4 ps
  [INFO FLW-0975] eco after: clk insertion min 212.1 mean 293.7 max 340.4 ps over 8053 registers
  [INFO FLW-0971] eco after: 719 port registers, 0 more than 47.05 ps from their clock's mean

Insertion and the window were met. Setup failed on ``reset`` to a clock
gate's enable through two HB1xp67 wire buffers that repair_design had added
(108 and 145 ps): without ``set_dont_use`` the repairs used the flow's
barred cells (25 HB1xp67, 143 HB4xp67 hold buffers). Four pins stayed over
320 ps, each on a net driven by a scan flop (SDFHx1 has no larger size).

Attempt b: one step, barred cells kept out (commit 31a3be1)
-----------------------------------------------------------

Added ``set_dont_use``, a BUFx4f beside a scan flop whose net misses the
slew limit, and margins of 10 ps for setup and 20 ps for hold::

  [INFO RSZ-0038] Inserted 43 buffers in 76 nets.
  [INFO FLW-0993] eco: ... (eight scan flops buffered)
  [WARNING FLW-0993] eco: slew miss at wire17130/A is left, driven by NAND2x1_ASAP7_75t_R
  [INFO RSZ-0046] Found 1144 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1332 hold buffers.
  [INFO FLW-0991] eco: 1430 new or resized cells, 68008 nets to route again
  markers after each pass: 19106, 2717, 1851, 64, 8, 2, 0 (33 min 8 s, peak 28.3 GB)
  eco after: slow setup WNS     -2.1 TNS       -5.5  hold WNS    34.4 TNS      0.0 ps
  eco after: fast setup WNS    103.8 TNS        0.0  hold WNS    -4.6 TNS     -4.6 ps
  [INFO FLW-0975] eco after: clk insertion min 212.1 mean 293.9 max 346.1 ps over 8053 registers
  [INFO FLW-0971] eco after: 719 port registers, 0 more than 47.05 ps from their clock's mean

A ``signoff run`` on this layout (without ``--record``, views not yet
committed) passed LVS and routing, so writing the database before
extraction keeps the router's patches and the four GDS wire ends of run
r16's ECO are gone; clocks passed every item and failed only because the
pending row ``sxe:clocks`` no longer matched anything::

  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row sxe:clocks: remove the row
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _088797_/A2 0.3263 ns (at most 0.32), _088469_/A2 0.3263 ns
  OPEN  slack        32 of 36 items passed
        fail setup/func/SS: -0.002058 ns, ...row_fraction_y[10]$_DFF_P_/QN to ...result[28]$_DFF_P_/D; 2 of 17604 endpoints miss
        fail output_setup/func/SS: -0.001205 ns, ctl_rst_n to s_axil_awready; 2 of 320 endpoints miss
        fail hold/func/FF: -0.004591 ns, ...g_strip[0].g_bank[3]...first[26]$_DFF_P_/QN to ...g_strip[0].g_bank[1]...second[7]$_DFF_P_/SI

The hold miss is a scan shift path into a register whose split buffer was
lifted. The ECO's timing after a clock pin moves reads a SPEF written
before the move, which has no node for the moved pin, so the new wire reads
as nothing and the lifted branch read early; the hold repair, even with
20 ps of margin, worked against those figures. The setup miss comes from a
hold buffer (``hold17581``) placed after a launching flop whose 17 loads
include the critical path. A test session showed that ``read_spef`` drops
the estimates of nets it does not annotate, so the moved nets cannot keep a
placement estimate under the extracted rest.

Attempt c: two steps (commit 234e7d1)
-------------------------------------

The ECO now runs in two steps, each routing the block again: step
``clock`` (the clock moves, repair_design and the slew buffers, now beside
any driver but a clock net's) and step ``timing`` (extraction of the clock
step's routed layout, then setup and hold repair with 10 ps margins).

It ran in the build folder of a clean checkout: commit 29ff7fc was cloned
into an empty folder and ``make final`` rebuilt run r16's layout from the
sources (its final netlist is byte-equal to run r16's, and the final report
reads the same: setup -4.3 ps at SS, hold +3.8 ps at FF); then, at commit
234e7d1, ``make eco`` and ``make views`` ran in that folder, and the
sign-off steps below at the commits named there. Step ``clock``::

  (the same six gate lifts and nine buffer lifts as attempt a)
  [INFO FLW-0975] eco clock lifted: clk insertion min 213.7 mean 293.0 max 334.9 ps over 8053 registers
  eco clock before: slow setup WNS     -4.3 TNS       -4.3  hold WNS   -13.9 TNS    -13.9 ps
  eco clock before: fast setup WNS    118.8 TNS        0.0  hold WNS   -37.8 TNS   -392.7 ps
  [INFO FLW-0992] eco clock before: 54 slew and 0 capacitance violations
  [INFO RSZ-0038] Inserted 43 buffers in 76 nets.
  (nine drivers buffered: eight scan flops and the NAND2x1 before wire17130)
  [INFO FLW-0992] eco clock buffered: 1 slew and 0 capacitance violations
  [INFO FLW-0991] eco clock: 53 new or resized cells, 68008 nets to route again
  markers after each pass: 19158, 2681, 1644, 57, 3, 3, 0 (34 min 0 s, peak 28.5 GB)
  eco clock after: slow setup WNS     -3.6 TNS       -3.6  hold WNS    -4.0 TNS     -4.0 ps
  eco clock after: fast setup WNS    118.1 TNS        0.0  hold WNS   -27.0 TNS   -115.7 ps
  [INFO FLW-0992] eco clock after: 2 slew and 0 capacitance violations
  [INFO FLW-0975] eco clock after: clk insertion min 213.1 mean 294.1 max 342.1 ps over 8053 registers
  [INFO FLW-0971] eco clock after: 719 port registers, 0 more than 47.05 ps from their clock's mean

Step ``timing``, on the clock step's extracted wires::

  [INFO RSZ-0038] Inserted 2 buffers in 30 nets.
  [INFO FLW-0993] eco: 2 loads of _088467_/Y behind a buffer, for the slew miss at _088469_/A2 _088797_/A2
  [INFO FLW-0992] eco timing buffered: 0 slew and 0 capacitance violations
  [INFO RSZ-0051] Resized 24 instances: 1 up, 0 up match, 0 down, 23 VT
  [INFO RSZ-0046] Found 114 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 135 hold buffers.
  [INFO FLW-0991] eco timing: 162 new or resized cells, 68059 nets to route again
  markers after each pass: 19334, 2689, 1696, 78, 16, 7, 7, 0 (34 min 6 s, peak 26.6 GB)
  eco timing after: slow setup WNS      6.7 TNS        0.0  hold WNS    28.2 TNS      0.0 ps
  eco timing after: fast setup WNS    118.3 TNS        0.0  hold WNS     8.3 TNS      0.0 ps
  [INFO FLW-0992] eco timing after: 0 slew and 0 capacitance violations
  [INFO FLW-0975] eco timing after: clk insertion min 212.0 mean 293.7 max 340.8 ps over 8053 registers
  [INFO FLW-0971] eco timing after: 719 port registers, 0 more than 47.05 ps from their clock's mean

The final stage of the ``eco`` variant then read::

  final: slow setup WNS      6.7 TNS        0.0  hold WNS    29.9 TNS      0.0 ps
  final: fast setup WNS    118.3 TNS        0.0  hold WNS     8.3 TNS      0.0 ps

The ECO takes about 80 minutes on 8 threads, two thirds of it in the two
detailed routes, so ``make signoff`` from an empty build folder takes about
three hours (run r16's base layout about 75 minutes).

.. image:: r17_route.png
   :width: 600

The picture is the final layout's cells (``make final-picture`` in the
run's build folder).

Sign-off
--------

A first ``signoff run --only slack,clocks,electrical`` on the layout (own
output folder) passed every item and failed only on the three pending rows
that no longer matched anything. Commit 55b7317 then committed the views of
this layout (``make views-commit``) and emptied ``signoff/pending``, and at
that commit ``signoff run signoff/sxe.toml -D flow=build/flow -D
variant=eco -D views=build/views -j 8 --record`` ran side by side with the
project's checks of ``make signoff``::

  PASS  rebuilt      4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  (and 21 more groups passed)
  figures: ... cell_area_um2=9468.2 wire_length_um=5.1543e+05 power_mw=66.547
           setup_slack_ns=0.006726 hold_slack_ns=0.008305 ...
  SIGNOFF PASS sxe: 29 passed; not applicable: frozen, antenna, levels, faults, record

  clock report: clk        8053 registers  insertion min  212.0  mean  293.7  max  340.8 ps  skew  128.8 ps  cap  350 ps  ok
  clock report: ctl_clk     122 registers  insertion min  303.3  mean  310.3  max  315.1 ps  skew   11.8 ps  cap  420 ps  ok
  clock report: PASS (func and shift, slow and fast)
  x check: PASS
  scan check: PASS (32 chains, 8166 flops, lengths 122 to 260)
  cell check: SLVT share 12.14% (limit 28%); gated share 98.43% (at least 90%); PASS
  power ratios: idle 10.3%, partial load 55.9% of 24.033 mW; PASS
  floorplan check: utilization 53.4%; 32 chains, longest 260; PASS

.. list-table::
   :header-rows: 1

   * - Item
     - Run r16 (release 1.0)
     - Run r17 (release 1.1)
   * - Setup at SS (sign-off)
     - -4.3 ps on one endpoint
     - +6.7 ps
   * - Hold at FF (sign-off)
     - +4.4 ps
     - +8.3 ps
   * - Port register clock from the mean, SS
     - 87.0 ps on two registers (47.05 allowed)
     - 33.3 ps
   * - Pins over the slew limit at SS
     - 50, worst 343.5 ps
     - 0
   * - ``clk`` insertion at SS, least, mean and most
     - 213.7, 296.1, 394.4 ps
     - 212.0, 293.7, 340.8 ps
   * - Clock-pin slew at TT
     - 42.6 ps
     - 43.4 ps
   * - IR drop, VDD and VSS
     - 1.90%, 2.22%
     - 1.94%, 2.26%
   * - Standard cells, final
     - 67,353
     - 67,543
   * - Groups passed
     - 26 (open: slack, clocks, electrical)
     - 29, SIGNOFF PASS

``signoff run signoff/sxe.toml ... --release`` at the same commit, with its
own output folder, ended ``SIGNOFF PASS sxe: 30 passed; not applicable:
frozen, antenna, levels, faults``.

What was not run: one ``make signoff`` from an empty build folder at the
release commit as a single command; its steps ran as described above, in
one build folder that started empty, across three commits that changed
only the ECO, the views and the documents. The views (``make views``) ran at
234e7d1 and were not rebuilt at 55b7317; the ``rebuilt`` group compared the
committed views with them and passed.
