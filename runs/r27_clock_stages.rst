Run r27: clock lifts judged on incremental routes, and a lift stage at global route
===================================================================================

Run r27 carried run r26's placement (RTL of commit 1c66bee) through the
flow of commit 4ba0452 on 11 threads: the clock stage and global route by
the flow's own stage targets, then ``make signoff NUM_CORES=11
SIGNOFF_FLAGS=--record`` at commit 4ba0452 in the same build folder, for
detailed route, the final stages, the views, the sign-off run and the
project's checks.

Changes (commit 4ba0452)
------------------------

* The clock stage routes fully once and judges each round of lifts on
  incremental routes, since a second full route in one session reads the
  tree tens of ps later (run r26's record).
* A padding chain runs through the tree builder's delay buffers whose loads
  lead only to clock gates.
* The global-route stage lifts once more after its own repairs: gates whose
  registers end after 340 ps, then in up to two rounds the buffers above
  registers still after 340 ps, aiming at 325 ps, each round on an
  incremental route and kept unless the latest register reads more than
  3 ps later. It then repairs setup and hold again, and the clock tree's
  cells are locked through its repairs.

Trials on run r23's global-route database
-----------------------------------------

The new global-route step was tried on run r23's database in a script that
loads it, routes it once and runs the step (4 threads). The first full
route read it at 361.0 ps, against 358.8 ps in run r23's own stage; a first
route of run r23's clock-stage database, before the global-route repair,
read 395.7 ps, so the clock stage's figures do not carry over to the routed
layout. Three faults of the step showed in the trials and were fixed before
run r27's global route:

* The first chain rule that let padding through buffers also let it through
  the tree's own buffers, and lifted lane gates to one net below the root
  (``clknet_1_1__leaf_clk``). Chains now take ``delaybuf_*`` cells only.
* A round judged on a second full route was undone at 362.5 ps against
  361.0 ps before it, with the lanes that it lifted no longer the latest.
* The timing repair after the lifts stopped with ``EST-0104`` (inconsistent
  parasitics) after a global-routing estimate alone; every net is now
  estimated from placement first.

The trial that ran through kept 7 gate and 14 leaf lifts (361.0 to
352.6 ps), and after a hold repair of 415 buffers read 348.9 ps at a spare
flop, with setup at -20.0 ps and hold at +18.0 ps at the fast corner on its
fresh route (-18.0 and -5.0 ps before the step).

Clock stage
-----------

::

  cts before moves: clk insertion min 234.1 mean 310.2 max 387.1 ps over 8163 registers
  cts: 13 gate lifts kept and 0 undone
  cts: 8 leaf buffer lifts kept and 0 undone
  cts: 0 port register lifts kept and 2 undone
  cts after moves: clk insertion min 234.1 mean 305.2 max 351.8 ps over 8163 registers
  cts after moves: 719 port registers, 0 more than 47.05 ps from their clock's mean

Global route
------------

The stage's repair added 1,475 hold buffers, and its reading after the repair
lay 14.8 ps over the clock stage's::

  global route: slow setup WNS     -5.6 TNS       -8.3  hold WNS    52.2 TNS      0.0 ps
  global route: fast setup WNS    108.3 TNS        0.0  hold WNS    17.3 TNS      0.0 ps
  global route: clk insertion min 232.2 mean 304.6 max 366.6 ps over 8163 registers
  global route: 4 gate lifts kept and 0 undone
  global route: 27 leaf buffer lifts kept and 0 undone
  global route after leaf buffer lifts: clk insertion min 232.2 mean 303.3 max 348.8 ps
  global route: 5 leaf buffer lifts kept and 0 undone
  global route after leaf buffer lifts: clk insertion min 232.2 mean 303.3 max 347.6 ps
  global route after lifts: slow setup WNS     -1.1 TNS       -1.5  hold WNS    44.4 TNS      0.0 ps
  global route after lifts: fast setup WNS    108.3 TNS        0.0  hold WNS    13.7 TNS      0.0 ps
  global route after lifts: clk insertion min 232.2 mean 303.2 max 346.1 ps over 8163 registers
  global route after lifts: 719 port registers, 0 more than 47.05 ps from their clock's mean (latest +40.7, earliest -36.6)

A first attempt of this stage repaired hold alone after the lifts, with one
round of leaf lifts: it ended at 346.7 ps with setup at -29.1 ps, and was
run again with the setup repair and the second round that commit 4ba0452
holds.

Detailed route and the routed base
----------------------------------

Detailed route ended with 0 violations after 9 iterations (19,975, 2,777,
2,174, 88, 7, 6, 4, 4, 0) in 31 minutes on 11 threads, at 27.5 GB. The
flow's final report on the extracted layout::

  final: slow setup WNS      6.8 TNS        0.0  hold WNS    24.1 TNS      0.0 ps
  final: fast setup WNS    111.0 TNS        0.0  hold WNS     2.4 TNS      0.0 ps

A reading of the extracted layout made outside the project's checks (the
preview script of the flow's ``run`` target) put the latest ``clk`` register
at 329.6 ps at SS, a spare flop, with every port register inside its window
(+39.5 ps and -33.9 ps from the mean), so global route read the tail
16.5 ps later than the routed layout.

``make signoff`` on the routed base ended::

  SIGNOFF FAIL sxe (not signed off): 28 passed; failed: slack, rebuilt; not applicable: antenna, levels, faults, record
  fail setup/func/SS: -0.000935 ns (at least 0), s_axis_field_tuser to u_field_unit.u_load.ready_q$_SDFF_PP0_/D; 1 of 17654 endpoints miss, by 0.000935 ns in all

``rebuilt`` failed on the committed views, which were release 1.5's. The one
setup miss is a port path of the new RTL: the field port's ready register
now looks at ``tuser`` on the pin, and the global-route repair had put three
hold buffers (87 ps) on the input net that this path shares with the
capture register of ``tuser``.

Threshold-voltage ECO (commit 2d9b960)
--------------------------------------

``make eco-vt`` times the routed base on its extracted parasitics and swaps
cells of paths under 3 ps of setup slack at SS to a faster threshold voltage
of the same footprint, so no wire changes. On this base it swapped one
cell::

  eco vt before: slow setup WNS     -0.4 TNS       -0.4  hold WNS    47.2 TNS      0.0 ps
  eco vt: _105261_ from AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, u_field_unit.u_load.ready_q$_SDFF_PP0_/D -0.4 ps to 18.8 ps
  eco vt after: slow setup WNS      6.8 TNS        0.0  hold WNS    47.2 TNS      0.0 ps
  eco vt after: fast setup WNS    111.0 TNS        0.0  hold WNS    10.0 TNS      0.0 ps

The flow's own timing read that path 0.5 ps better than sign-off's before
the swap, inside the 3 ps margin.

Sign-off of the ECO layout
--------------------------

Commit 57085e1 commits the ECO layout's views (``make views-commit``) and
removes the pending list. ``signoff run signoff/sxe.toml -D flow=build/flow
-D variant=eco -D views=build/views -j 4`` at that commit, in this run's
build folder, ended::

  SIGNOFF PASS sxe: 31 passed; not applicable: antenna, levels, faults

Lines from the report::

  pass setup/func/SS 0.008442 ns (at least 0), u_lanes.g_lane[2].g_filter[1].u_bilinear.tap_fraction_x[2]$_DFF_P_/QN to u_lanes.g_lane[2].g_filter[1].u_bilinear.rows[13]$_DFF_P_/D
  pass output_setup/func/SS 0.006766 ns (at least 0), ctl_rst_n to s_axil_wready
  pass hold/func/FF 0.009998 ns (at least 0), u_lanes.g_strip[0].g_bank[3].u_capture.g_lane[2].first[1]$_DFF_P_/QN to u_lanes.g_strip[0].g_bank[1].u_capture.g_lane[2].first[3]$_DFF_P_/SI
  pass port_skew/func/SS/clk 0.039522 ns (at most 0.04705), u_hist_in.beat[70]$_DFF_P_/CLK at 0.3067, mean 0.2672; 0 of 631 port registers over
  pass slew/func/TT 57.65 ps (at most 60), u_lanes.g_lane[2].g_filter[1].u_bilinear.row_fraction_y[2]$_DFF_P_/CLK; 0 of 8276 pins over
  pass slew/func/SS 0 pins over; worst _092070_/A1 0.3044 ns (at most 0.32)
  pass drop/VDD 1.791 % (at most 3), 12.5 mV at clkbuf_leaf_1_clk_regs (65.34, 69.93)
  pass drop/VSS 2.257 % (at most 3), 15.8 mV at gen_bank[0].u_left_sram.u_macro (10.52, 44.064)

The project's checks, run in the same build folder::

  clock report: clk        8163 registers  insertion min  214.8  mean  287.2  max  329.6 ps  skew  114.9 ps  cap  350 ps  ok
  clock report: clk latest spare_66_sdfhx1_0/CLK
  clock report: ctl_clk     122 registers  insertion min  283.2  mean  290.7  max  295.1 ps  skew   11.9 ps  cap  420 ps  ok
  cell check: SLVT share 11.42% (limit 28%)
  cell check: gated share of the function's flops 98.35%
  power ratios: idle          1000 to 3000 (2000)            3.251    13.1%     15%
  power ratios: partial load  7608 to 22712 (15104)         14.203    57.3%     60%
  scan compare: 32 of 32 chains shift as traced
  ok: spare clusters at every site, every cell within 19.7 um of one (pitch 20 um)

``make floorplan-check`` first failed in this build folder (42 cells more
than 20 um from a cluster), because the folder's result files had been
given new dates to carry run r26's stages over, and the check took the
global placement, not the legalized one, as the newest database. On
``FLOORPLAN_DB`` set to the legalized ``3_place.odb`` it passed as above.
Clock-pin slew at TT rose from 41.9 ps in release 1.5 to 57.65 ps, 2.35 ps
inside the limit, at a register of lane 2's second filter
(``row_fraction_y[2]``); its cause was not traced.

.. figure:: r27_final.png

   Run r27's ECO layout, cells only (``make final-picture``), each spare
   cluster framed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run r23)
     - Run r27's ECO layout
   * - ``clk`` insertion at SS (ps)
     - 351.4
     - 329.6
   * - Setup at SS (ps)
     - +7.2
     - +6.8
   * - Hold at FF (ps)
     - +5.7
     - +10.0
   * - Port window at SS (ps, limit 47.05)
     - 37.9
     - 39.5
   * - Clock-pin slew at TT (ps, limit 60)
     - 41.9
     - 57.65
   * - Cells placed, spares included
     - 69,844
     - 70,696
