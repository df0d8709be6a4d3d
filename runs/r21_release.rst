Run r21, release 1.4: input streams ready only in the load phase, and the ECO's clock nets held
==============================================================================================

Run r21 builds the block from an empty build folder at commit 2c8f780 on
12 threads (``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record``). Its ECO
was stopped in the first timing round and run again in the same build
folder at commit bc18d0c, which changes only the ECO's route scripts, so
make built every base stage once, at commit 2c8f780.

Changes
-------

* RTL (commit eceb7d6). After a core reset the left-eye and history streams
  were ready outside the load phase until they took the first beat of the
  frame that the streams realign on, and then held it, while the field
  stream was ready only in the load phase. With ``ENABLE`` 0, each later
  ``rst_n`` dropped the held beat and moved left and history one frame
  start on, and the field stream none. After 8 such resets their 4-bit
  counts were 8 apart and the field stream realigned on another frame (left
  and history on frame 16, the field on frame 0 in the bench). The frame
  streams are now ready only in the load phase, as the field stream is,
  and each loses its hold flop and the flop that duplicated ``tready``.
  The bench test ``reset_disabled`` fails on the RTL before the change, and
  ``reset_hold`` now checks that no input is ready and no beat is taken for
  400 cycles after each reset with ``ENABLE`` clear (it fails on the old
  stream writer, which took 398 beats).
* ECO route. The 1 um marker boxes of the held-wire passes no longer
  release clock nets. On run r20 they released 31, among them the leaf and
  split nets of spare flop ``spare_84_sdfhx1_0``, which came back mostly on
  M3 and M4 (422.2 ps insertion). Nets that a marker names and nets over new
  cells are released as before.
* Route of the marked nets. It runs two detailed-route iterations, retries
  a session that stops on DRT-1231 with the net of the named pin added (up
  to three sessions), and puts the held-wire wires back if the router's
  check then finds no fewer markers.

Trials before the run
---------------------

The route of the marked nets was tried on run r20's final ECO layout with
the 517 nets of its second round's markers and the net of the pin that had
stopped it (``_005889_``), on 8 threads::

  [INFO DRT-0199]   Number of violations = 4486.     (iteration 0, 12 minutes)
  [INFO DRT-0199]   Number of violations = 357.      (iteration 1)
  [ERROR DRT-1231] Pin u_lanes.g_strip\[0\].g_bank\[2\].u_capture.g_lane\[1\].first\[21\]$_DFF_P_/SI does not have access point

The third iteration stopped again, on another scan input of a net that
kept its wires, as it had in both of run r20's rounds. The first two
iterations ran through in all three sessions, so the ECO now runs two. A
second trial with two iterations was stopped after its first, to free
memory for the run's detailed route, so the router's check was not run on
a two-iteration result before the run.

A first start of the run at commit 84e347b, with five iterations, was
stopped in global placement once the trial had shown the third iteration
stopping.

Base
----

The base stages took 68 minutes on 12 threads (synthesis 3 minutes, global
placement 10, clock stage 10, global route 8, detailed route 29).
Synthesis gave 60,126 cells by the flow's count (run r20: 60,124).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Latest ``clk`` register (ps)
     - Port registers outside 47.05 ps
   * - Global route
     - -4.7
     - +14.9
     - 401.5
     - 0
   * - Routed base, extracted
     - +0.3
     - +2.2
     - 379.5
     - 1 (52.7 ps)

Detailed route ended with no violation, and global route with no overflow.
The latest registers are spare flops on leaf-buffer splits, as in run r20.

ECO, first attempt (commit 2c8f780)
-----------------------------------

At commit 2c8f780 the held-wire route held every clock net, also around
new cells and where a marker named one. The timing round lifted 4 port and
12 late leaf buffers (estimated latest register 339.2 ps), and its passes
did not converge::

  eco: held-wire route pass 1, 389 nets released around new cells and markers
  eco: held-wire route pass 1 left markers on 23 nets, 17 released
  eco: held-wire route pass 2, 611 nets released around new cells and markers
  eco: held-wire route pass 2 left markers on 39 nets, 29 released
  eco: held-wire route pass 3, 963 nets released around new cells and markers

The third pass, which runs to the router's end, stood at 19 violations
after fifteen iterations. Its markers were shorts and spacing at pins under
held clock wires (``copy_clk`` nets of the field load and clock splits),
which no later pass could clear because it would not release those nets,
and after twelve passes the ECO would have routed the whole block again.
The run was stopped there, and commit bc18d0c releases named clock nets and
clock nets over new cells again, holding them only against the marker
boxes.

ECO, second attempt (commit bc18d0c)
------------------------------------

Commit bc18d0c was checked out in the same build folder, where make found
every base stage current and ran the ECO again from its clock step. The
clock step passed the base on, and the timing round made the same lifts
as before (estimated latest register 339.2 ps). Releasing clock nets over
new cells and where a marker named one took the first pass from 23 marker
nets to 16, but the second pass, cut at ten iterations, left 77::

  eco: held-wire route pass 1, 432 nets released around new cells and markers
  eco: held-wire route pass 1 took 594 s
  eco: held-wire route pass 1 left markers on 16 nets, 14 released
  eco: held-wire route pass 2, 605 nets released around new cells and markers
  eco: held-wire route pass 2 took 1026 s
  eco: held-wire route pass 2 left markers on 77 nets, 63 released
  eco: held-wire route pass 3, 1034 nets released around new cells and markers

The third pass's violations fell from 6,680 after its first iteration to
42 after its seventeenth and stood at 41 or 42 through its twenty-first,
at about two minutes an iteration. The markers of the second pass lay in the field
load's block of 64 clock gates (x 150 to 180 um, y 120 to 140 um), where
the gates' ``copy_clk`` nets, now held against the marker boxes, fill the
lower layers among the released nets. On run r20 those nets were released
too and the same passes ended clean. The ECO was stopped after about 80 minutes,
since the pass could run to 64 iterations and further passes and a second
round were still to come, and the release goes out on the routed base.

Release layout and sign-off
---------------------------

Release 1.4 is the routed base of run r21, with no ECO. Its views were
built by ``make views`` and committed at commit e83315a, which also updates
the pending rows, and ``signoff run`` judged the base variant at that
commit in the same build folder, with ``--record``. No ``make signoff`` ran,
because that target runs the ECO first, and no sign-off run started from an
empty build folder at the judged commit. Between commit 2c8f780, at which
every base stage was built, and commit e83315a, only the ECO's scripts,
the committed views, the pending rows and documents changed, and no base
stage reads any of them.

The verdict::

  SIGNOFF OPEN sxe (not signed off): 28 passed; open: clocks, electrical; not applicable: antenna, levels, faults, record

Lines from the report::

  pass setup/func/SS 0.000347 ns (at least 0), u_lanes.g_lane[2].g_filter[0].u_bilinear.row_fraction_y[7]$_DFF_P_/QN to ...result[18]$_DFF_P_/D
  pass hold/func/FF 0.00216 ns (at least 0), u_lanes.g_strip[0].g_bank[2].u_capture.g_lane[1].first[2]$_DFF_P_/QN to ...first[3]$_DFF_P_/SI
  fail slew/func/SS 80 pins over; worst _088122_/A 0.3816 ns (at most 0.32)
  fail slew/func/FF 48 pins over; worst _098218_/A 0.3937 ns (at most 0.32)
  fail port_skew/func/SS/clk 0.052681 ns (at most 0.04705), u_lanes.g_lane[2].g_filter[0].u_bilinear.g_row[1].g_pair[1].left[5]$_DFF_P_/CLK at 0.3222, mean 0.2695; 1 of 628 port registers over
  fail slew/func/TT 81.709 ps (at most 60), u_left_in.index[0]$_DFF_P_/CLK; 10 of 8267 pins over
  pass rules 0 violations
  pass deck ran 258 rules
  pass drop/VDD 2.1209 % (at most 3), 14.8 mV at clkbuf_leaf_1_clk_regs (65.34, 69.93)

A first sign-off run on the base at commit bc18d0c failed ``rebuilt`` on
run r20's committed views and found ``routing`` and ``drc`` clean under
their pending rows, which commit e83315a then removes. It was stopped
before its mutants had run.

The project's checks on the base::

  clock report: clk        8154 registers  insertion min  218.4  mean  289.7  max  379.5 ps  skew  161.1 ps  cap  350 ps  over
  clock report: clk latest spare_74_sdfhx1_0/CLK
  clock report: ctl_clk     122 registers  insertion min  281.3  mean  289.0  max  293.0 ps  skew   11.6 ps  cap  420 ps  ok
  x check: PASS
  scan compare: 32 of 32 chains shift as traced
  cell check: 67467 standard cells of the function (fill, tap and decap left out: 105591), RVT 54007, LVT 5164, SLVT 8296
  cell check: gated share of the function's flops 98.46%
  power ratios: full load     3884 to 11548 (7664)          24.594   100.0%
  power ratios: idle          1000 to 3000 (2000)            3.180    12.9%     15%
  power ratios: partial load  7608 to 22712 (15104)         14.062    57.2%     60%
  ok: spare clusters at every site, every cell within 19.7 um of one (pitch 20 um)

Against run r20's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20 (ECO layout)
     - Run r21 (routed base)
   * - Setup at SS (ps)
     - +8.4
     - +0.3
   * - Hold at FF (ps)
     - +7.9
     - +2.2
   * - ``clk`` latest register at SS (ps)
     - 422.2 (spare flop)
     - 379.5 (spare flop)
   * - Farthest port register at SS (ps, window 47.05)
     - 41.8
     - 52.7
   * - Pins over the 320 ps slew limit at SS
     - 0
     - 80
   * - ``routing`` markers
     - 412
     - 0
   * - ``drc`` markers
     - 152
     - 0

What is open
------------

* ``electrical``, ``clocks`` and ``clk`` insertion need the timing ECO on
  this base. Its held-wire route must converge in the field load's
  clock-gate area without rerouting the main tree's leaf and split nets off
  the clock layers. Run r20 released every clock net near a marker and
  converged, run r21 held them all and then held them against the marker
  boxes, and neither of run r21's routes converged. Releasing the gated
  ``copy_clk`` nets while holding the ``clk`` tree's own nets is not yet
  tried, nor is routing released clock nets in the scratch design with the
  clock layers.
* The route of the marked nets with two iterations has not run in an ECO,
  so whether it clears the corner-spacing markers is not known.
* No sign-off run started from an empty build folder at the judged commit,
  and ``make signoff`` did not run.
