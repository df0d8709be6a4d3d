Run r14: macro pairs back to back, not kept
============================================

Run r10 left about 17 um of rows behind the pinless edges between the four
facing pairs of strip macros, and the placer filled them with capture logic
of banks 1 and 2, whose read data and leaf clocks then crossed a macro. This
run abutted the backs of neighbouring pairs and gave the spare width to the
four channels (28.12 um each, 23.8 um of rows inside the halos), with the
scan_en trunk repeaters and the spacing-rule change of run r15 in place. The
sources were commit da553fc with the macro script, the scan_en repeaters and
the spacing-rule change in the work tree, taken from synthesis through
global routing on 4 threads, twice: once with the flow's tree settings (r14a)
and once with sink clusters of at most 16 sinks and 20 um (r14b, a scratch
global route of its tree database).

::

  [INFO FLW-0916] macro row: four facing pairs, backs abutted, 28.120 um channels
  floorplan check: ok: macro row in 4 facing pairs, backs abutted, 28.12 um channels
  cts after repair: slow setup WNS     -0.1 TNS       -0.1  hold WNS    39.4 TNS      0.0 ps
  cts after repair: fast setup WNS    124.7 TNS        0.0  hold WNS    14.5 TNS      0.0 ps

What global routing showed
--------------------------

The tree's repair met setup and hold with placement wires, but with
global-route wires setup opened at -336.9 ps and hold repair reached -264 ps
on capture registers; r14a was stopped in that repair. The scratch route of
r14b counted 305 register clock pins over 60 ps of slew at SS (run r10: 185),
the worst at 707 ps::

  grana:  707.3 u_lanes.g_lane[1].g_filter[1].u_bilinear.g_row[2].g_pair[0].right[2]$_DFF_P_/CLK
          at 206.4 59.4 driver clkbuf_4_0__f_u_lanes.g_lane\[1\].g_filter\[1\].u_bilinear.tap_clk
          at 166.2 62.6 fanout 10 guides M1 M2 M3 M4
  -344.37   slack (VIOLATED)   (rows[69] of the same filter, at SS)

The picture of the placement (``r14_place.png``, made by ``make picture``
from r14b's placed database) shows why. The wide channels drew far more
than the capture logic: the bilinear filters of lane 1 fill the lower
channels, and the tap registers of one filter lie in two channels. Their
leaf buffer stands in one channel at x = 166 um and its sinks in the next at
x = 206 um, with two abutted macros (33.4 um, M2 and M4 blocked) between.
Leaf nets take the signal layers, so the router went round the macro row.
The clustering limit of r14b changed nothing, because the builder sizes the
clusters under the clock gates by the buffer's load and not by that limit.

.. image:: r14_place.png
   :width: 600

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (pairs with gaps)
     - r14 (pairs back to back)
   * - Setup WNS with global-route wires before repair, slow
     - not recorded
     - -336.9 ps
   * - Register clock pins over 60 ps at global route, slow
     - 185
     - 305
   * - Worst register clock pin slew at global route, slow
     - 308.8 ps
     - 707.3 ps
   * - Global route usage and overflow
     - 19.7%, 0
     - 19.8%, 0

The abutted floorplan was not kept, and the floorplan check's rule for it
(no rows behind a pinless edge, which failed run r10's placement on three
macros) went with it. Run r15 splits leaf nets at the macro row instead,
and tried that on this floorplan too (r15a).
