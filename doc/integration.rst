Integration notes
=================

``sxe`` is a flat hard macro of 250.56 by 157.68 um that sits between the
render compositor, which feeds its west edge, and the display pipe, which
takes its east edge. The render engine's field tiles and the AXI4-Lite
register port enter at the north edge, and the scan pins leave at the south
edge. Eight of the nine SRAM macros stand in a row along the south edge,
and the logic fills the band above them. The field macro stands at the
north edge, beside the field-tile pins.

The figures on this page come from run r27's layout, that of release 1.6,
as ``signoff`` judged it (the release notes give the sign-off status): its
routed base with one cell moved to a faster threshold voltage. Its input
streams wait for each other at the first beat of the frame agreed after a
core reset, and it keeps release 1.2's spare cells and its abstract with
open supply straps.

Pins
----

Every signal pin is on M4 (west and east edges) or M5 (north and south
edges). Positions are from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Ports
     - Edge
     - Pins
     - Span in run r27
   * - ``s_axis_left_*``
     - west
     - 132
     - y = 89.87 to 156.01 um
   * - ``s_axis_hist_*``
     - west
     - 132
     - y = 87.28 to 156.88 um
   * - ``m_axis_left_*``
     - east
     - 132
     - y = 100.62 to 149.39 um
   * - ``m_axis_right_*``
     - east
     - 132
     - y = 102.92 to 147.76 um
   * - ``s_axis_field_*``
     - north
     - 68
     - x = 112.81 to 122.22 um, beside the field macro
   * - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``
     - north
     - 4
     - x = 127.98 to 128.27 um, at the centre of the edge
   * - ``s_axil_*``
     - north
     - 106
     - x = 128.36 to 205.26 um
   * - ``scan_in``, ``scan_out``
     - south
     - 64
     - x = 22.00 to 229.45 um, eight chains in each of the four macro channels
   * - ``scan_en``
     - south
     - 1
     - x = 87.37 um

The stream pins stay above the macro row on both sides. The flow places the
pins by these regions, so exact positions can move between runs, and the LEF
abstract is the reference.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Period
     - Requirement
   * - ``clk``
     - 941 ps
     - core clock, root of the block's tree beside its pin
   * - ``ctl_clk``
     - 1,882 ps
     - ``clk`` divided by two outside the block, with rising edges aligned
       to rising edges of ``clk``

The two clocks form one timing domain inside the block, with single-cycle
paths between them and no synchronizer. You must keep the skew between the
``clk`` and ``ctl_clk`` ports within 20 ps at every corner. The block's
constraints add these 20 ps to the uncertainty of every path between the
clocks. In scan shift both ports take the tester's 100 MHz clock in phase,
and ``scan_en`` is 1.

The specification caps the insertion delay at 350 ps on ``clk`` and 420 ps
on ``ctl_clk``, so that the block balances with the compositor and the
display pipe. The table gives the arrival at the registers' clock pins in
run r27, from ``make clock-report`` on the extracted layout with the
constraints' own port drivers and derates. Both modes give the same figures.
The clock report does not run at TT.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 20 25

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 214.8
     - 287.2
     - 329.6
   * - ``clk``
     - FF
     - 136.8
     - 193.6
     - 230.0
   * - ``ctl_clk``
     - SS
     - 283.2
     - 290.7
     - 295.1
   * - ``ctl_clk``
     - FF
     - 177.7
     - 182.7
     - 186.4

The earliest ``clk`` pin at both corners is the field SRAM's clock pin. The
latest is a spare flop at SS and a register of the history input at FF.
``ctl_clk`` is delayed at its pin so that its registers' mean arrival meets
that of ``clk``.

Port budgets count from the mean clock arrival at the block's registers as
``signoff`` measures it. To balance your clock against the block, use these
means from the sign-off run of run r27:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 267.2
     - 209.7
     - 180.3
   * - ``ctl_clk``
     - 273.0
     - 207.0
     - 171.9

Resets
------

``rst_n`` and ``ctl_rst_n`` are active low and synchronous. Your reset
controller must deassert each on an edge of its own clock and hold it low
for at least the length in the table. A ready output is low in every cycle
in which the reset of its domain is low at the port, so no port accepts a
transfer during a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the pipeline and the streams, and keeps the configuration. The
       three input streams realign on one frame, as the specification's
       Resets section describes, and each waits at that frame's first beat
       (marked with ``tuser``) for the other two. No input is ready before the load
       phase, so with ``ENABLE`` clear your sources wait. They may run on
       through ``rst_n`` alone from any point, and ``rst_n`` may come as
       often as you like: the streams never drift apart. If the sources
       restart at a frame start instead, assert ``ctl_rst_n`` with
       ``rst_n``, which makes each stream start on its next frame start.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - Returns the registers to their defaults. The engine stops after the
       frame in progress until software sets ``ENABLE``.

Port budgets
------------

A budget is the part of the period that your logic may use outside the
block, for inputs before the block's register and for outputs after it. The
minimum delay outside is 0 ps on every port. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, with 30 ps of setup and 8 ps
of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 12 22 32

   * - Ports
     - Clock
     - Budget outside
     - Note
   * - ``s_axis_left_*``, ``s_axis_hist_*``
     - ``clk``
     - 380 ps
     - compositor
   * - ``s_axis_field_*``
     - ``clk``
     - 515 ps
     - render engine, farther away
   * - ``m_axis_left_*``, ``m_axis_right_*``
     - ``clk``
     - 425 ps
     - display pipe, ``tready`` included
   * - ``s_axil_*``
     - ``ctl_clk``
     - 940 ps
     - register port
   * - ``rst_n``
     - ``clk``
     - 200 ps
     - also forces the input ready outputs low through one gate
   * - ``ctl_rst_n``
     - ``ctl_clk``
     - 700 ps
     - also forces the AXI4-Lite ready outputs low
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 470.5 ps in functional mode, 2 ns of the 10 ns shift clock
     - ``scan_en`` is held at 0 in functional mode

Every input is captured in a flop beside its pin and every output comes from
one, so the block's side of a port path is short. Sign-off holds the clock
of every port register within 47.05 ps of the mean. In run r27 the farthest
reads 39.5 ps from the mean at SS, 35.0 ps at TT and 33.9 ps at FF, each a
register of the history input.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its
M9 straps. Each rail has 23 vertical M9 straps, 1.6 um wide and 153.38 um
long, at a pitch of 10.8 um. Their centres lie at 6.86 + 10.8k um (``VDD``)
and 4.86 + 10.8k um (``VSS``) from the die's west edge, for k = 0 to 22.
Under them run M8 straps of the same width and pitch, at the same offsets
from the south edge, with M7 straps every 21.6 um, M5 and M6 straps every
5.4 um and M1 and M2 rails in every row. The macros take their supply from
M5 straps over their M4 rails.

You reach the grid only from above, on the M9 straps. Land your bumps, or
your own M9 straps, on the block's straps at the bump sites below. The
abstract's M8 and M9 obstructions leave the supply pins open, so a router
or a checker of yours sees the straps as pins that it may land on; the rest
of M8 and M9 is obstructed. M8 has no
pin, and the block joins it to M9 wherever straps of one rail cross. M8 and
M9 carry only power, and M1 to M7 are the block's, so you can route no
signal over the block.

The static IR-drop figure assumes one bump of 16 um for each rail every
54 um in both directions. Each bump spans two straps of its rail and feeds
each at three points 6 um apart, 72 feed points a rail. The centres, from
the die's lower-left corner, are:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 33.86, 87.86, 141.86, 195.86
     - 40, 94, 148
   * - ``VSS``
     - 64.26, 118.26, 172.26, 226.26
     - 13, 67, 121

If your bump map differs, the drop below does not hold, and the block must
be analysed again with your sites.

The specification allows a static drop of 3% of the supply on each rail,
and the drops of the SoC grid and the block add. In run r27 the block's own
drop, at the typical corner (0.7 V) on the full-load workload, takes the
following share of that budget:

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - Rail
     - Drop
     - Share of 3%
     - Left for the SoC
     - Worst point
   * - ``VDD``
     - 1.79% (12.5 mV)
     - 60%
     - 1.21%
     - a ``clk`` leaf buffer at (65.3, 69.9) um
   * - ``VSS``
     - 2.26% (15.8 mV)
     - 75%
     - 0.74%
     - an SRAM macro at (10.5, 44.1) um

These drops are estimates. They were computed at 67.5 mW, in which each
SRAM macro counts with its typical-only view's power plus the
specification's assumed 3.5 mW, so they err high. ``make power-check`` gives
the full-load power with the assumed 3.5 mW in place of the views' figure.

The table gives the power of run r27 from ``make power-check``, with
extracted parasitics at the typical corner and the testbench's sustained
workload, idle and partial-load activity. Figures that include the macros
rest on the specification's assumed 3.5 mW for each and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Standard cells
     - Of full load
     - Limit
   * - Full load
     - 24.81 mW
     - 100%
     -
   * - Idle
     - 3.25 mW
     - 13.1%
     - at most 15%
   * - Partial load
     - 14.20 mW
     - 57.3%
     - at most 60%
   * - Sources valid in half the cycles at random (information)
     - 20.06 mW
     - 80.9%
     -

At full load the block draws 56.67 mW with the nine macros at 3.5 mW each
and the 0.36 mW of the nets that the macros drive.

SRAM models
-----------

The nine macros are the kit's ``fakeram_256x128`` (eight) and
``fakeram7_256x34`` (one). Their Liberty views are typical only, with 218 ps
from clock to output and 50 ps of setup and hold, and they have no GDS.
Timing carries a 10% derate on them, and every timing, power and IR-drop
figure that rests on them is an estimate. The macros stay black boxes in
the block's GDS, and you must replace them with real memories of the same
footprint and pins.

The kit's behavioural model of these macros ORs each write into the old
word. The project's own models overwrite, as a real memory does, and every
simulation of the block uses them. Use them, not the kit's, in any
simulation that includes the block's netlist.

What the Liberty models leave out
---------------------------------

The block's Liberty models describe functional mode at the boundary only:
setup and hold of each input against its clock, clock to output, and the
arcs from each reset to the ready outputs that it forces low. They leave
out:

* power, both dynamic and leakage, and the supply pins,
* the paths between the block's own registers, which the block's sign-off
  covers,
* scan shift mode. The block's sign-off times shift mode on the flat layout
  with the shift constraints, which leave ``scan_en`` free so that every
  flop behind a clock gate is timed.

Because every port is registered beside its pin, no arc of these models
passes through an SRAM macro.

Spare cells
-----------

The block holds 87 clusters of spare cells for metal-only changes, on a
20 um grid over the logic band above the macro row and down each space of
that row. Every standard cell of the function lies within 20 um, Manhattan,
of a cluster's centre, which keeps a one-gate change on the tightest
clock-gate enable within its slack (the specification's spare cells
section derives it). Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1`` (LVT)
     - 2 each
   * - ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x2`` (LVT)
     - 1 each
   * - ``SDFHx1`` (RVT scan flop, clocked from ``clk``)
     - 1
   * - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each

The cells of cluster NN are named ``spare_NN_<cell>_<n>`` (``spare_07_nand2x1_1``,
say), with ``spare_NN_tielo`` and ``spare_NN_tiehi``. Every input is tied
low through the cluster's ``TIELOx1`` on net ``spare_NN_low``, and outputs
are open. The gates and ties are ``dont_touch``. The spare flops sit on the
``clk`` tree but on no scan chain, with ``SE``, ``SI`` and ``D`` tied low, so a
change that uses one stitches it into a chain and takes its clock from a
gate if it needs one. ``make floorplan-check`` lists the clusters and checks
the reach.


Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views``:

* GDS,
* LEF abstract, with the supply pins open in the M8 and M9 obstructions
  (``scripts/check_views.py`` fails on a supply pin under its layer's
  obstruction),
* Liberty at SS, TT and FF,
* netlists with and without supply pins,
* SPEF for each corner, one file, since the kit has one extraction model,
* a standalone SDC for each mode.

The LEF and the Liberty files are also committed under ``views/``.
