Run r22: release 1.4's layout rebuilt by one make signoff from an empty build folder
====================================================================================

Run r22 is one ``make signoff ECO=0 NUM_CORES=12 SIGNOFF_FLAGS=--record``
from an empty build folder at commit 102ac38, which adds the ``ECO``
switch to ``make signoff`` and changes nothing that a base stage reads
against commit 2c8f780, at which run r21's base was built. ``ECO=0`` leaves
the timing ECO out, so the sign-off run and the project's checks judge the
routed base. Release 1.4's layout is run r21's routed base, and run r22
rebuilds it: ``6_final.def`` of both runs has the same MD5 sum
(``93a99aa05c2a197ce8809a1e021ff87e``), so run r21's layout picture
(``runs/r21_final.png``) shows this layout too.

Times on 12 threads, from 19:35 UTC: synthesis done after 2 minutes, the
placed database after 12, the clock stage after 19, global route after 25,
detailed route after 51 (0 violations), the GDS after 57; the sign-off run
took 15 minutes and the project's checks 11, 84 minutes in all.

The verdict::

  SIGNOFF OPEN sxe (not signed off): 28 passed; open: clocks, electrical; not applicable: antenna, levels, faults, record
  make signoff: FAIL

Lines from the report::

  pass setup/func/SS 0.000347 ns (at least 0), u_lanes.g_lane[2].g_filter[0].u_bilinear.row_fraction_y[7]$_DFF_P_/QN to ...result[18]$_DFF_P_/D
  pass hold/func/FF 0.00216 ns (at least 0), u_lanes.g_strip[0].g_bank[2].u_capture.g_lane[1].first[2]$_DFF_P_/QN to ...first[3]$_DFF_P_/SI
  fail slew/func/SS 80 pins over; worst _088122_/A 0.3816 ns (at most 0.32)
  fail slew/func/FF 48 pins over; worst _098218_/A 0.3937 ns (at most 0.32)
  fail port_skew/func/SS/clk 0.052681 ns (at most 0.04705), u_lanes.g_lane[2].g_filter[0].u_bilinear.g_row[1].g_pair[1].left[5]$_DFF_P_/CLK at 0.3222, mean 0.2695; 1 of 628 port registers over
  fail slew/func/TT 81.709 ps (at most 60), u_left_in.index[0]$_DFF_P_/CLK; 10 of 8267 pins over
  pass rules 0 violations
  pass drop/VDD 2.1209 % (at most 3), 14.8 mV at clkbuf_leaf_1_clk_regs (65.34, 69.93)

The project's checks: ``make clock-report`` failed (``clk`` 379.5 ps at
``spare_74_sdfhx1_0`` at SS, against 350 ps), and ``make x-check``,
``scan-check``, ``cell-check``, ``power-check`` and ``floorplan-check``
passed, with the figures of run r21's record.

The figures are run r21's to the last digit, which shows that a base stage
repeats exactly at a fixed thread count, and that release 1.4 rebuilds from
its sources.
