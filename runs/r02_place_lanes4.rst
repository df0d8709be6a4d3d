Run r02: first placement, at four lanes
=======================================

The RTL at ``LANES`` = 4, before run r01 set three lanes, was taken through
synthesis, floorplan, scan swap, power grid, global placement with scan
stitching, and detailed placement with ``make place`` on 8 threads. The gate
after global placement and the floorplan check both passed. The run set the
reset budget of the functional constraints.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 81,416 (8,641 flops, 202 clock gates, 15.7% SLVT)
   * - Placed cells, taps excluded
     - 85,740 (13.4% SLVT)
   * - Standard-cell area with scan flops, from the outline script
     - 10,582 um2
   * - Core
     - 259.20 x 162.00 um (41,990 um2), die 263.52 x 166.32 um
   * - Utilization, estimated and placed
     - 53.4% and 54.2%
   * - Taps, estimated and inserted
     - 8,060 and 6,667
   * - Scan chains
     - 31 on ``clk`` (at most 275 flops), 1 on ``ctl_clk`` (122 flops)
   * - Setup WNS and TNS at placement
     - -114.8 ps and -12,038 ps
   * - Hold WNS at placement (no hold repair yet)
     - -5.2 ps
   * - Run time to detailed placement
     - about 16 minutes, 2 GB peak

The outline script printed::

  outline: standard cells 10581.6 um2, 8641 flops priced as SDFH
  outline: taps 235.0 um2 (about 8060 cells)
  outline: macros 11610.9 um2
  outline: core 259.20 x 162.00 um, 41990.4 um2
  outline: utilization 53.4% for a target of 54.0%

Reset budget
------------

``rst_n`` forces the three input ``tready`` outputs low through one AND gate,
so its input delay and the output budget of each stream share one cycle. At
400 ps the field port could not close at all (400 + 515 + 30 ps of
uncertainty is 945 ps of 941). At 300 ps the placed paths still failed, so the
budget is 250 ps.

.. list-table::
   :header-rows: 1

   * - Path from ``rst_n``
     - Slack at 300 ps (ps)
     - Slack at 250 ps (ps)
   * - ``s_axis_left_tready``
     - -47.4
     - 2.6
   * - ``s_axis_hist_tready``
     - -46.3
     - 3.7
   * - ``s_axis_field_tready``
     - -28.4
     - 21.6

The west paths cross about 130 um from the north-centre pin, through an
input buffer, a placement buffer, the AND gate and the output buffer::

  300.0  300.0 ^ input external delay
   22.2  322.2 ^ rst_n (in)
   33.5  355.8 ^ input118/Y (BUFx2_ASAP7_75t_L)
   27.0  382.8 ^ place26123/Y (BUFx6f_ASAP7_75t_L)
   66.1  448.9 ^ _144537_/Y (AND2x2_ASAP7_75t_R)
   38.2  487.1 ^ place22177/Y (BUFx6f_ASAP7_75t_L)
   89.5  576.6 ^ output768/Y (BUFx2_ASAP7_75t_L)

Worst paths
-----------

The worst setup paths end in the field unit's interpolation registers
(``u_field_unit.g_lane[1].u_lane.bottom_y[14]``). They start at
``u_field_unit.phase``, which fans out through six placement buffers and an
inverter, and then pass 19 gates of arithmetic and three more buffers.
Timing repair after the clock tree has not run yet, so the figure is the
starting point for repair, and the stage needs a register split to close
with margin::

  79.6   79.6 ^ u_field_unit.phase$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  ...
  25.8  981.8 ^ _116997_/Y (XNOR2x1_ASAP7_75t_SL)
        867.9   data required time
       -114.8   slack (VIOLATED)

Unchecked
---------

The clock tree, timing repair, routing and sign-off have not run on this
database. Shift-mode timing in the flow's own sessions leaves the registers
behind clock gates untimed, because OpenSTA passes no edge through a gate
whose test enable is held at 1.
