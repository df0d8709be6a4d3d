Integration notes
=================

``sxe`` is a flat hard macro that sits between the render compositor, which
feeds its west edge, and the display pipe, which takes its east edge. The
render engine's field tiles and the AXI4-Lite register port enter at the
north edge. This page lists what you need to place and connect it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Period
     - Requirement
   * - ``clk``
     - 941 ps
     - core clock, root of the block's tree at the north-centre pin
   * - ``ctl_clk``
     - 1,882 ps
     - ``clk`` divided by two outside the block, rising edges aligned to
       rising edges of ``clk`` at the two ports within 20 ps at every corner

The two clocks are one timing domain inside the block, with single-cycle
paths between them and no synchronizer, so you must keep the skew between
the two clock ports within 20 ps. The block's constraints add these 20 ps to
the uncertainty of every path between the clocks. The block's clock
insertion delay is at most 350 ps on ``clk`` and 420 ps on ``ctl_clk``, so
that it balances with the compositor and the display pipe across their
single-cycle interfaces.

In scan shift both clock ports take the tester's 100 MHz clock in phase, and
``scan_en`` is 1.

Resets
------

``rst_n`` and ``ctl_rst_n`` are active low and synchronous. Your reset
controller must deassert each on an edge of its own clock, and hold
``rst_n`` low for at least 8 ``clk`` cycles and ``ctl_rst_n`` for at least 4
``ctl_clk`` cycles. A core reset keeps the configuration, and the input
streams realign at the next frame start that your sources mark with
``tuser``. A control reset returns the registers to their defaults, and the
engine stops after the frame in progress until software sets ``ENABLE``.

Port budgets and edges
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - Interface
     - Edge
     - Budget outside the block
     - Note
   * - ``s_axis_left_*``, ``s_axis_hist_*``
     - west
     - 380 ps
     - compositor
   * - ``s_axis_field_*``
     - north
     - 515 ps
     - render engine, farther away
   * - ``m_axis_left_*``, ``m_axis_right_*``
     - east
     - 425 ps
     - display pipe, ``tready`` included
   * - ``s_axil_*``
     - north
     - 940 ps of ``ctl_clk``
     - register port
   * - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``
     - north centre
     - resets 200 ps (``rst_n``) and 700 ps (``ctl_rst_n``)
     - ``rst_n`` also gates the input ready outputs directly
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 2 ns of the 10 ns shift clock
     - 32 chains

Budgets count from the mean clock arrival at the block's registers. Every
port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. Signals use
M1 to M7, and M8 and M9 carry only power, so you can route over the block
on neither. The static IR-drop figure of the block assumes feed points at
bump sites along the M9 straps at the pitch that the power-grid record gives,
and 3.5 mW for each SRAM macro. The block's own drop is counted against 3% a
rail, so a drop in the SoC grid above it comes on top.

SRAM views
----------

The nine macros are the kit's ``fakeram_256x128`` and ``fakeram7_256x34``,
which have typical-only Liberty views (218 ps clock to output, 50 ps setup
and hold) and no GDS. Timing carries a 10% derate on them, and every timing
and power figure that rests on them is an estimate. The macros stay black
boxes in the block's GDS, and you must replace them with real memories of the
same footprint and pins. The kit's behavioural model of these macros ORs each
write into the old word. The project's own models overwrite, as a real
memory does, and every simulation of the block uses them.
