Runs r11 and r12: capture logic moved into its channel (not kept)
=================================================================

Run r10 left 185 register clock pins over 60 ps of slew with global-route
parasitics, the worst on capture registers that the placer had put on the
far side of their macro. These two runs moved each bank's 187 capture cells
into the channel beside its macro's pin edge after global placement
(``flow/capture_place.tcl``), and were judged at global route. Both were
taken with ``make final`` on 8 threads in clean worktrees and stopped after
global route; neither was routed.

* Run r11 (commit 3f02e89) also held the cells down to the span of the read
  data pins, the lower 37 um of the macro edge.
* Run r12 (commit 600ca41, with the RTL change that keeps the tile decode
  registers) kept each cell's height from the placer and moved it only
  across.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (placer's capture placement)
     - r11
     - r12
   * - ``clk`` mean arrival after the tree
     - 310.6 ps
     - 320.1 ps
     - 312.1 ps
   * - Setup WNS after the tree's repair, slow
     - +0.3 ps
     - -0.4 ps
     - -0.1 ps
   * - Slew repairs at global route
     - 85 nets, 157 buffers
     - 867 nets or more, 2,851 buffers or more (stopped)
     - 1,088 nets, 3,158 buffers
   * - Setup WNS when global-route repair started
     - -45.3 ps
     - -142.6 ps
     - -114.9 ps
   * - Setup WNS and TNS after global-route repair, slow
     - -2.9 and -9.6 ps
     - stopped
     - -36.2 and -96.5 ps
   * - Hold WNS after global-route repair, fast
     - -19.4 ps
     - stopped
     - +14.4 ps (1,080 hold buffers)
   * - Register clock pins over 60 ps and over 100 ps of slew, global-route
       parasitics, slow
     - 185 and 114
     - not measured
     - 271 and 179

The worst path in both runs is the filters' horizontal stage
(``u_bilinear.rows``), which now reads taps from captures farther away, and
the worst clock slews moved to the filters' tap registers (240.8 ps on
``u_lanes.g_lane[0].g_filter[1]``, whose leaf driver is 24 um away). Moving
the captures traded one crowded region for another and cost about 34 ps of
setup, so it was taken out of the flow again (the flow after this record
places as run r10 did). The clock-pin slew is a matter of where global
routing takes leaf clock nets, which it routes on the signal layers from M2
up; it stays open.
