Run r20, release 1.3: realignment on one frame, and shift timing at every flop
=============================================================================

Run r20 builds the block from an empty build folder at commit 159ce43, the
first commit that holds both changes below, with run r19's flow unchanged,
on 8 threads.

Changes
-------

* RTL. After a core reset each input stream used to end its realignment on
  its own next beat with ``tuser``. A stream whose source had not yet sent
  the loading frame's first beat then started one frame behind the others,
  and two resets within one frame time could do the same. Band control now
  keeps a 4-bit count of the frame starts that each stream's port has
  taken, which survives ``rst_n`` alone, and the streams realign on the frame
  after the latest frame start that any of them has taken. A frame stream's
  start is counted one cycle late, when the reset flop shows whether
  ``rst_n`` was still high, because the stream sees the beat on its pins in
  the cycle that ``rst_n`` falls while ``tready`` at the pin is already low.
* Constraints. The shift constraints no longer hold ``scan_en`` at 1 by case
  analysis. OpenSTA passes no clock edge through a clock gate whose test
  enable is held at 1, so every flop behind a gate, about 98% of them, had
  no clock in shift mode. The global-placement gate now judges
  ``check_setup`` in shift mode as well as in functional mode.

The bench tests ``reset_behind`` and ``reset_twice`` fail on the RTL before
the change, ``reset_edge`` fails on commit b391c4a (the first half of the
change, without the one-cycle count), and ``reset_random`` catches two
further faulty copies of the new logic (Verification, testbench runs). A first
start of the run at commit b391c4a was stopped in its detailed route once the
bench had found the frame start counted in the cycle that ``rst_n`` falls.

Base
----

The base stages took 115 minutes from the empty build folder (synthesis
3 minutes, global placement 10, clock stage 12, global route 11, detailed
route 59). Synthesis gave 60,124 cells by the flow's count and 60,115 by signoff's
``size``, against run r16's 60,171.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Latest ``clk`` register (ps)
     - Port registers outside 47.05 ps
   * - Clock stage (placement parasitics)
     -
     -
     - 424.3
     - 2
   * - Global route
     - -3.1
     - 12.6
     - 374.6
     - 0
   * - Routed base, extracted
     - +8.2
     - +2.1
     - 371.4
     - 0

Global route had no overflow. The routed base's setup and hold are better
than run r19's (+2.2 and +0.3 ps), and its latest register is later (371.4
against 355.1 ps). The latest registers are three spare flops on leaf
buffers split off two ``clk`` leaves, followed by capture registers of the
lanes.

Shift mode on the routed base, by ``signoff run --only slack`` with its own
output folder: the worst hold at FF is +2.5 ps into a lane capture register
behind a clock gate, and the worst setup at SS is +7,318 ps into the scan
enable of another, so the gated flops are timed in shift mode. Every item
passed at SS, TT and FF in both modes.

ECO
---

The clock step passed the base on (``ECO_CLOCK_MOVES=0``). The timing step
ran two rounds, and the second closed setup, hold, slew and the port
window:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized
     - Nets routed again
     - Held-wire route
     - Router's check
     - After the round (SS setup, FF hold)
   * - 1
     - 184, 1 (11 port and 14 late leaf buffers lifted)
     - 1,601 in 69 minutes
     - two passes, 20.5 and 10.8 minutes
     - 324 corner-spacing markers with a routed-again net
     - +4.7 ps, -17.6 ps
   * - 2
     - 44, 3 (5 port leaf buffers lifted)
     - 327 in 48 minutes
     - one pass, 10.1 minutes
     - 370 corner-spacing markers with a routed-again net
     - +8.4 ps, +7.2 ps

In both rounds the route of the marked nets in the ECO's own database, which
had taken run r19's final layout from 270 markers to 4 in a trial, stopped
in its second optimization iteration::

  [ERROR DRT-1231] Pin u_field_unit.g_lane\[0\].u_lane.row_offset_disp\[2\]$_DFF_P_/SI does not have access point
  Error: eco_marked.tcl, 34 DRT-1231

The pin's net was not among the marked nets. The ECO then keeps the
held-wire result, as it is written to, so the corner-spacing markers reach
sign-off. The remedy that is known for this error, destroying the wires of
that pin's net too and routing again, is not yet in ``flow/eco_marked.tcl``.

``clk`` insertion got worse in the ECO. Before it the latest register read
371.4 ps, three spare flops on leaf-buffer splits; the first round lifted
those splits onto ``clknet_2_2_0_clk_regs`` and 11 other leaf buffers, for
an estimate of 347.2 ps. After its route the latest register was the spare
flop ``spare_84_sdfhx1_0`` at 422.9 ps, whose split had not been lifted:
its leaf net ``clknet_leaf_23_clk_regs`` and split net
``clksplit13481_net`` had been released around new cells and routed again,
the split net with 19 M4 segments against 4 on the routed base. The
second round made no such lift and left 422.2 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 7c07b91 in run r20's
build folder, where only the placement gate (which runs every time) and the
views ran again. Commit 7c07b91 adds the bench tests, the documents, run
r20's views and one more shift-constraints change: with ``scan_en`` free,
functional paths between ``clk`` and ``ctl_clk`` are timed in shift mode,
and a first sign-off run at commit 38c82b2 failed ``crossings`` on 220
crossings between the two independent tester clocks. ``ctl_clk`` is now a
generated clock of ``clk`` in shift mode as in functional mode, and that run
was stopped. The verdict::

  SIGNOFF OPEN sxe (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

Lines from the report::

  pass setup/func/SS 0.008397 ns (at least 0), u_lanes.g_lane[2].g_filter[1].u_bilinear.tap_fraction_x[1]$_DFF_P_/QN to ...rows[13]$_DFF_P_/D
  pass hold/func/FF 0.007856 ns (at least 0), s_axis_hist_tdata[76] to u_hist_in.beat[76]$_DFF_P_/D
  pass hold/shift/FF 0.007856 ns (at least 0), s_axis_hist_tdata[76] to u_hist_in.beat[76]$_DFF_P_/D
  pass port_skew/shift/SS/clk 0.046571 ns (at most 0.5), ...; 0 of 8062 port registers over
  pass port_skew/func/SS/clk 0.041777 ns (at most 0.04705), ...; 0 of 634 port registers over
  fail rules/Corner_Spacing/M2 128, rules/Corner_Spacing/M3 280, rules/Corner_Spacing/M4 4
  fail rule/M2.S.6 46, rule/M3.S.6 106 (84 of the die's 416 windows)
  pass drop/VDD 2.3663 % (at most 3), 16.6 mV at clkbuf_leaf_23_clk_regs (220.806, 56.97)
  pass frozen: 228 cells added, 4 resized, 0 moved, 1786 nets rerouted

``make clock-report`` failed at SS in both modes::

  clock report: clk        8158 registers  insertion min  225.2  mean  295.9  max  422.2 ps  skew  197.0 ps  cap  350 ps  over
  clock report: clk latest spare_84_sdfhx1_0/CLK
  clock report: ctl_clk     122 registers  insertion min  302.3  mean  310.0  max  313.4 ps  skew   11.1 ps  cap  420 ps  ok

The project's other checks passed::

  x check: PASS
  scan trace: 32 chains, 8184 flops, lengths 122 to 261
  scan compare: 32 of 32 chains shift as traced
  cell check: 67531 standard cells of the function (fill, tap and decap left out: 105796), RVT 54661, LVT 5069, SLVT 7801
  cell check: SLVT share 11.55% (limit 28%)
  cell check: gated share of the function's flops 98.41%
  power ratios: full load     3884 to 11548 (7664)          24.493   100.0%
  power ratios: idle          1000 to 3000 (2000)            3.326    13.6%     15%
  power ratios: partial load  7608 to 22712 (15104)         14.082    57.5%     60%
  floorplan check: core 246.24 x 153.36 um, utilization 53.8%
  ok: spare clusters at every site, every cell within 19.5 um of one (pitch 20 um)

Against run r19's sign-off (commit 896c73c):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r19
     - Run r20
   * - Setup at SS (ps)
     - +9.3
     - +8.4
   * - Hold at FF (ps)
     - +7.1
     - +7.9
   * - ``clk`` latest register at SS (ps)
     - 346.0
     - 422.2 (spare flop)
   * - Cells added, resized by the ECO
     - 150, 16
     - 228, 4
   * - Nets rerouted by the ECO
     - 1,236
     - 1,786
   * - ``routing`` corner-spacing markers
     - 300
     - 412
   * - ``drc`` corner-spacing markers
     - 120
     - 152

What is open
------------

* ``routing`` and ``drc``: the route of the marked nets must get past
  DRT-1231, by destroying the wires of the named pin's net as well and
  routing again, before it can clear the corner-spacing markers.
* ``clk`` insertion: the held-wire route must keep released clock nets on
  the clock layers, or not release them, so that the ECO's clock lifts hold.
* The run was not repeated from an empty build folder at commit 7c07b91.
