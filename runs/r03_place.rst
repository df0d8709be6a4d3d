Run r03: placement at three lanes
=================================

The RTL at ``LANES`` = 3 was taken from synthesis through detailed placement
with ``make place`` on 8 threads. The outline follows from the smaller netlist,
and the floorplan keeps the form of run r02. The gate after global placement
passed in both modes, and so did the floorplan check.

.. image:: r03_place.png

Cells are grey outlines, LVT cells green and SLVT cells orange, the SRAMs
blue. The strip macros stand along the south edge in facing pairs with the
bank capture logic in their channels, and the field macro at the north edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Four lanes (r02)
     - Three lanes
   * - Synthesized cells
     - 81,416
     - 66,488
   * - Flops and clock gates
     - 8,641 and 202
     - 7,486 and 185
   * - Standard-cell area with scan flops
     - 10,582 um2
     - 8,704 um2
   * - Core
     - 259.20 x 162.00 um
     - 248.40 x 155.52 um
   * - Utilization, estimated and placed
     - 53.4% and 54.2%
     - 53.2% and 54.1%
   * - Placed cells, taps excluded
     - 85,740
     - 71,181
   * - SLVT share, synthesized and placed
     - 15.7% and 13.4%
     - 16.8% and 11.3%
   * - Longest scan chain
     - 275
     - 238
   * - Setup WNS and TNS at placement
     - -114.8 and -12,038 ps
     - -121.8 and -14,103 ps
   * - Hold WNS at placement
     - -5.2 ps
     - -4.2 ps

The floorplan check printed::

  floorplan check: core 248.40 x 155.52 um, utilization 54.1%
  ok: macro row in 4 facing pairs with 14.0 um channels
  ok: 771 pins on their interface edges
  floorplan check: 71181 cells, 8036 SLVT (11.3%)
  ok: 32 chains, 7486 flops, longest 238
  floorplan check: PASS

The run took about 14 minutes to detailed placement, of which global placement
took 4.9 and synthesis 2.4, with 1.8 GB at most.

Open paths
----------

The worst setup paths still end in the field unit's interpolation registers,
from ``u_field_unit.phase`` through three placement buffers and 23 gates, so
fewer lanes did not shorten them::

  91.2   91.2 ^ u_field_unit.phase$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  24.3  986.7 ^ _090834_/Y (XNOR2x1_ASAP7_75t_SL)
        866.2   data required time
       -121.8   slack (VIOLATED)

The path from ``rst_n`` to ``s_axis_field_tready`` misses by 32.5 ps, against
21.6 ps to spare in run r02. The flow has not sized it yet: the input buffer
(BUFx2, four loads) takes 58 ps, the RVT AND gate 49 ps and the output buffer
49 ps. Sizing these three cells is left to the timing repair after the clock
tree, and the path must be watched there.

Unchecked
---------

As in run r02, the clock tree, timing repair, routing and sign-off have not
run on this database.
