Run r23: judged clock lifts, far registers buffered, repair margins
====================================================================

Run r23 is one ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` from
an empty build folder at commit 50127a9. At that commit ``make signoff``
judges the routed base and runs no timing ECO (``ECO=0``, the default).

Causes on run r21's routed base
-------------------------------

Run r21's routed base (rebuilt bit for bit by run r22) missed four targets,
and each was traced in its reports and layout:

* ``clk`` insertion, 379.5 ps at spare flop ``spare_74_sdfhx1_0``. The clock
  stage's rounds of lifts were not judged after they were made. After the
  gate lifts its latest register read 364.2 ps on a fresh global route; the
  leaf-buffer round then lifted the split buffers of four spare flops
  (``spare_72``, ``spare_67``, ``spare_83``, ``spare_78``) onto
  ``clknet_2_2_0_clk_regs``, each with an estimate of 272 to 277 ps that
  leaves out the new wire and the load on that net, and after it and the
  port round the latest register was spare flop ``spare_79``, below that
  net, at 398.8 ps. Global route read 401.5 ps, and the routed base 379.5.
* Clock-pin slew, 81.7 ps at TT at the ten ``u_left_in.index`` registers:
  their leaf net ``clknet_4_6_0_u_left_in.beat_clk`` ran from a BUFx24 at
  x = 55.8 um to registers at x = 111 to 122 um, 61 um away (82.1 ps at SS
  too); no other register clock pin read over 60 ps.
* Slew over 320 ps at 80 pins at SS: scan and capture-flop output nets of
  35 to 51 um driven by ``SDFHx1`` (up to 381.6 ps), a 102-load net of a
  BUFx10 (up to 370.5 ps) and 30 um nets of ``INVx1``. Repair at global
  route had aimed at the limit itself.
* Port window, one register 52.7 ps from the mean: it read +37.2 ps at
  global route, and from global route to extraction the mean fell by 36 ps
  and that register by 21 ps.

Changes (commit 50127a9)
------------------------

* Each round of clock lifts (gates, leaf buffers, port registers) is judged
  on a fresh global route of the clock: a lift that does not bring its own
  register or gate 3 ps earlier is undone, and the whole round is undone if
  the latest ``clk`` register then reads later than before it.
* Registers whose centre lies more than 50 um from their clock buffer get a
  buffer of their own at that centre (``SXE_CLOCK_FAR``).
* Slew repair at placement and global route aims 20% under the limit
  (``SLEW_MARGIN``).
* Hold repair at global route aims 20 ps over (``SXE_GRT_HOLD_MARGIN``),
  15 ps at the clock stage as before.
* ``make signoff`` runs the timing ECO only with ``ECO=1``.

Trials at global route
----------------------

Each trial ran the placement repair, clock stage and global route on run
r21's global placement (4 threads), and was judged at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock stage
     - Hold margin at global route (ps)
     - Latest ``clk`` register (ps)
     - Port registers outside 47.05 ps
     - Setup WNS at SS (ps)
     - Hold WNS, fast corner (ps)
   * - Run r21 (reference)
     - rounds not judged
     - 15
     - 401.5
     - 0
     - -4.7
     - +14.9
   * - 1
     - the first judging code undid the gate lifts with the leaf lifts, since
       both rounds shared one list; the port round was not judged
     - 15
     - 368.4
     - 0
     - -1.9
     - +10.0
   * - 2
     - each round judged; a second port round after the repair, 22 ps inside
       the window, kept 6 of 16 lifts
     - 25
     - stopped
     - 
     - 
     - 
   * - 3
     - as 2, with the second port round
     - 20
     - stopped
     - 
     - 
     - 
   * - 4
     - each round judged, no second port round (commit 50127a9)
     - 20
     - 358.8
     - 0 (latest +33.5)
     - -4.9
     - +18.0

In trials 2 and 3 the hold repair at global route found 3,688 and 1,305
endpoints under its margin and stood at one scan input,
``u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[0].second[29]/SI``, at
-43.9 ps against the margin, adding buffers that gained nothing (1,524
after 2,360 iterations in trial 2); both were stopped. Only those two trials
had the second port round, which the commit leaves out. After the clock
stage's repair, its own fresh global route read the latest register 31 ps
later than the global-route stage did in trial 1 (399.6 against 368.4 ps)
and 53 ps later in trial 4 (411.4 against 358.8 ps).

In trial 4 and in the run the gate round kept 4 lifts (376.4 to 360.1 ps),
the leaf round's 4 lifts took the latest register to 382.3 ps and were all
undone, and the port round's 2 lifts were undone; 2 clock nets got a buffer
for far registers (``u_left_in.index``, 10 registers 60.8 um away, and 4
registers of a filter tap clock 59.7 um away), and slew repair at global
route buffered 125 nets with 253 buffers.

Run
---

.. figure:: r23_final.png

   Run r23's routed base, cells only (``make final-picture``), each spare
   cluster framed.

Times on 12 threads, from 20:58 UTC: synthesis done after 2 minutes, the
placed database after 13, the clock stage after 23, global route after 32,
detailed route after 57 (0 violations after 9 iterations), the GDS after
64; the views, the sign-off run and the project's checks took 44 minutes
more, partly beside run r24's first stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Latest ``clk`` register (ps)
     - Port registers outside 47.05 ps
   * - Global route
     - -4.9
     - +18.0 (fast corner)
     - 358.8
     - 0 (latest +33.5)
   * - Routed base, sign-off
     - +7.2
     - +5.7
     - 351.4
     - 0 (latest +37.9)

The verdict of the sign-off run in ``make signoff``::

  SIGNOFF FAIL sxe (not signed off): 27 passed; failed: clocks, electrical, rebuilt; not applicable: antenna, levels, faults, record

``clocks`` and ``electrical`` failed only on their pending rows, under
which nothing fails any more, and ``rebuilt`` on the committed views,
which are run r21's. Lines from the report::

  pass setup/func/SS 0.007168 ns (at least 0), u_lanes.g_lane[1].g_filter[0].u_bilinear.g_row[2].g_pair[0].right[3]$_DFF_P_/QN to ...rows[68]$_DFF_P_/D
  pass hold/func/FF 0.005703 ns (at least 0), s_axis_hist_tdata[107] to u_hist_in.beat[107]$_DFF_P_/D
  pass port_skew/func/SS/clk 0.037854 ns (at most 0.04705), u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[1].second[8]$_DFF_P_/CLK at 0.3081, mean 0.2703; 0 of 628 port registers over
  pass slew/func/TT 41.924 ps (at most 60), u_lanes.g_lane[2].g_filter[0].u_bilinear.tap_fraction_x[23]$_DFF_P_/CLK; 0 of 8267 pins over
  pass slew/func/SS 0 pins over; worst u_lanes.g_strip[1].g_bank[0].u_capture.g_lane[1].u_lane_gate.u_icg/ENA 0.3079 ns (at most 0.32)
  pass slew/func/FF 0 pins over; worst _095763_/B 0.2933 ns (at most 0.32)
  pass rules 0 violations
  pass drop/VDD 1.841 % (at most 3), 12.9 mV at clkbuf_leaf_23_clk_regs (52.704, 19.17)
  pass drop/VSS 2.2387 % (at most 3), 15.7 mV at gen_bank[0].u_left_sram.u_macro (10.52, 44.064)

The project's checks::

  clock report: clk        8154 registers  insertion min  221.3  mean  290.5  max  351.4 ps  skew  130.1 ps  cap  350 ps  over
  clock report: clk latest u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[1].first[2]$_DFF_P_/CLK
  clock report: ctl_clk     122 registers  insertion min  281.7  mean  288.6  max  292.3 ps  skew   10.5 ps  cap  420 ps  ok
  x check: PASS
  scan compare: 32 of 32 chains shift as traced
  cell check: 68539 standard cells of the function (fill, tap and decap left out: 105753), RVT 54864, LVT 5334, SLVT 8341
  cell check: SLVT share 12.17% (limit 28%)
  cell check: gated share of the function's flops 98.46%
  power ratios: full load     3884 to 11548 (7664)          24.772   100.0%
  power ratios: idle          1000 to 3000 (2000)            3.234    13.1%     15%
  power ratios: partial load  7608 to 22712 (15104)         14.178    57.2%     60%
  ok: spare clusters at every site, every cell within 19.6 um of one (pitch 20 um)
  floorplan check: PASS

Every figure that run r21 missed is met except ``clk`` insertion, which
misses the 350 ps cap by 1.4 ps at a lane capture register.

Commit d3918b3 commits this layout's views (``make views-commit``) and the
figures that the run's ``--record`` wrote, and removes the pending rows of
``clocks`` and ``electrical``. ``signoff run signoff/sxe.toml -D
flow=build/flow -D variant=base -D views=build/views -j 3`` at that commit,
in this run's build folder, ended::

  SIGNOFF PASS sxe: 31 passed; not applicable: antenna, levels, faults

``record`` found the figures within 2% of ``runs/signoff.csv`` and
``rebuilt`` the committed views equal to the built ones. Run r25 rebuilds
the layout by one ``make signoff`` from an empty build folder at that
commit.

A reading of the routed base at SS with the flow's libraries and the
extracted parasitics, made outside the project's checks, found
the clock pin of gen_bank[0]'s left SRAM at 87.1 ps of slew (run r21:
60.0 ps): the macro-row split had put the buffer of the group that holds
that macro at the macro's centre, 41 um below its clock pin. signoff's
clock-pin slew item counts 8,267 of the tree's 8,276 clock pins, which
leaves out the nine SRAM clock pins, and passed at TT with 41.9 ps at a
register; the SRAM pin met Liberty's limit in ``electrical``. Commit
65d57e9 places such a group's buffer at the macro's clock pin (run r24).
