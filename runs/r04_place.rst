Run r04: placement after the field unit's select stage
======================================================

Run r03 missed setup by 121.8 ps, and every one of its worst paths ran from
the field unit's row-phase flop through three placement buffers and 23 gates
of window select and horizontal blend. The RTL now registers each lane's
selected tiles, weights and column offsets in a stage of its own, replicates
the phase and fraction flops instead of buffering them, and forms the vertical
blend and the extrapolation as sums of shifted terms. This run took the
committed RTL from synthesis through detailed placement with ``make place``
on 8 threads, in a clean worktree.

.. image:: r04_place.png

The floorplan is unchanged in form. The outline follows the smaller netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - r03
     - r04
   * - Synthesized cells
     - 66,488
     - 61,905
   * - Flops
     - 7,486
     - 7,806
   * - Core
     - 248.40 x 155.52 um
     - 246.24 x 153.36 um
   * - Utilization, placed
     - 54.1%
     - 53.3%
   * - SLVT share, placed
     - 11.3%
     - 9.7%
   * - Longest of 32 scan chains
     - 238
     - 248
   * - Setup WNS and TNS at SS, ideal clocks
     - -121.8 and -14,103 ps
     - -29.9 and -221 ps
   * - Hold WNS, ideal clocks
     - -4.2 ps
     - -7.8 ps

``make place-timing`` printed::

  worst slack max -29.86
  tns max -221.46
  u_lanes.g_lane[0].g_filter[1].u_bilinear.rows[26]$_DFF_P_/D  869.82  899.68  -29.86 (VIOLATED)

Setup is now within 5% of the period (47 ps), and ``ctl_clk`` is met with
28 ps to spare on ``s_axil_awready``. The worst paths now end in the history
filter's horizontal stage of lane 0, from its fraction register, and no
field-unit endpoint fails. The field-unit stages keep only 19 to 37 ps of
slack, so they must be watched after the clock tree and routing.

Unchecked: the clock tree, timing repair, routing and sign-off did not run on
this database. Hold is judged only after the clock tree.
