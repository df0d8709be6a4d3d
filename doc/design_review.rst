Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the
plan added cases 13 to 17. Findings 18 to 21 were found while the
specification was written. Findings 22 to 26 come from a review of the plan
for release 1.2, which makes the layout ready for metal-only changes. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``LANES`` = 4, right eye, row 6, group 64 to 67, disparity 0 in lane
       0 and 9 px in lane 3. Both left samples fall in bank {0,0} (addresses
       0x68 and 0x67). The stage above the arbiter takes the next group on
       the conflict edge, so no register holds 0x67 and pixel 67 is
       filtered from stale data.
     - serious
     - The arbiter keeps the unserved requests in its own pending register,
       loaded on the conflict edge, and holds the stall until it is empty.
     - ``directed`` (this case, pixel by pixel), ``conflicts``
   * - 2
     - ``m_axis_left_tready`` falls in cycle T. The stall first holds at
       T+3, and about eight beats arrive behind the one on the pins, which a
       two-entry skid buffer drops.
     - serious
     - Each output stream has a FIFO whose registered almost-full flag joins
       the stall, with room for every beat still in flight after the flag
       rises.
     - ``backpressure`` (tready low for 1, 2, 3 and many cycles at random)
   * - 3
     - A 2,560-wide frame, band row 12 lies between tile rows 11 and 12,
       and tile row 12 belongs to the band below, which arrives ten bands
       later. Every band has a seam.
     - serious
     - Each band's field arrives with a one-tile halo, 4 by 34 tiles,
       written during the band's load. The render engine repeats edge tiles
       at the frame's edges.
     - ``edges`` (field gradient across band boundaries and at the four
       frame corners)
   * - 4
     - At ``LANES`` = 3 the group 6 to 8 needs tile columns 0, 1 and 2, and
       at 6 a sliding 2 by 2 window needs 1.5 field reads a cycle.
     - serious
     - A window of three tile columns from which each lane picks its tiles,
       and both eyes of a group share one field result (0.5 reads a cycle at
       4 lanes, 0.75 at 6).
     - field unit bench at ``LANES`` 3, 4, 5 and 6, and the top bench at 4
   * - 5
     - ``LANES`` = 6 with rows alternating by eye is capped at four pixels a
       cycle by the one-beat-a-cycle streams.
     - serious
     - The eyes alternate by group, so each stream carries ``LANES`` pixels
       every two cycles.
     - ``workload`` (``FIGURE pixels_per_cycle``)
   * - 6
     - From a random start, ``rst_n`` low for 20 cycles with the sink not
       ready. The output register's clock gate never opens, and ``tvalid``
       leaves reset at a random value.
     - serious
     - Every clock-gate enable includes the domain's reset.
     - ``reset_both`` from a random start, gate-level simulation from random
       starts and all ones
   * - 7
     - The field macro is read at edge N and a conflict stalls cycles N+1 to
       N+3. The capture register holds, chip enable goes low, the kit's
       model drives X, and the capture loads X at N+4.
     - serious
     - Every SRAM read is captured on the next edge whatever the stall. The
       stall only stops new reads.
     - ``directed`` (conflicts in every group), field unit bench with a
       stall after a field read, macro model driving X with chip enable low
   * - 8
     - Sources valid in half the cycles double the load phase, and a band
       then costs the same energy in 4,096 cycles, at least 75% of full load.
     - serious
     - Partial load is defined as bands arriving at half the full-load rate.
       The random half-valid figure is reported beside it as information.
     - ``partial``, and the power ratios measured on the routed netlist
   * - 9
     - 11,000 flops become scan flops (0.3645 um2, not 0.2916), which adds
       802 um2 and raises utilization from 54% to 56.2%.
     - minor
     - The outline is sized from the scan-replaced netlist's area.
     - floorplan check in CI (utilization of the placed scan netlist)
   * - 10
     - A one-cycle stall between two ``ctl_clk`` edges is missed by
       counters on ``ctl_clk``.
     - minor
     - The counters run on ``clk`` and are read over the 941 ps path.
     - ``registers`` and ``conflicts`` (counters against the model's counts)
   * - 11
     - The kit's model ORs writes into the old word, so a band that writes
       R = 0x001 over R = 0x3FF reads 0x3FF.
     - minor
     - The project's own overwriting model of each macro is used in every
       simulation.
     - every run of more than one band
   * - 12
     - The kit's Liberty charges 1.345 pJ on every clock edge whatever chip
       enable is, about 2.9 mW a macro at 1.0625 GHz.
     - minor
     - Each macro wrapper gates the macro's clock when no access is issued.
     - power report of the idle run, macro power listed apart
   * - 13
     - A left-eye pixel in row 0 with motion one row up samples row -1 and
       takes history, also at row -1, whose bank and address bits select row
       15 on the far side of the band.
     - serious
     - The history position is clamped to the band, so every tap lies in
       rows 0 to 15 and columns 0 to 255. Model and RTL use the same rule.
     - ``edges``, model unit tests
   * - 14
     - Group Z is waiting in the capture registers and group A has a bank
       conflict. A's first reads return during the stall and overwrite Z.
       An almost-full stall does the same without any conflict.
     - serious
     - Stages below the SRAMs never hold. A collected item moves on at the
       next edge, and the output FIFOs take everything in flight.
     - ``conflicts``, ``directed``, ``backpressure``
   * - 15
     - A core reset after 500 left and 700 history beats, with sources that
       run on, leaves both strips rotated by different offsets for every
       later frame.
     - serious
     - After a core reset the three input streams realign on the frame that
       follows the latest frame start that any of them had taken, from
       counts of frame starts that survive ``rst_n`` alone. Each stream
       discards beats until that frame's first beat, and counts from there.
     - ``reset_core``, ``reset_behind``, ``reset_twice`` and ``reset_hold``,
       with sources that run on through the resets
   * - 16
     - ``ctl_clk`` arrives 40 ps after ``clk``, and a hold-critical path from
       a counter into a ``ctl_clk`` register fails on silicon though block
       sign-off passes.
     - serious
     - The integration notes bound the skew between the two clock ports to
       20 ps at every corner, and the constraints add it to the setup and
       hold uncertainty of every path between the two clocks.
     - timing sign-off of both modes at the slow and fast corners
   * - 17
     - A display fraction written in the middle of a frame changes the
       remaining bands, and the picture tears. A control reset in
       mid-frame does the same with the default values.
     - serious
     - The engine copies the configuration at a frame boundary and uses the
       copy for the whole frame. Writes and control resets take effect
       from the next frame.
     - ``config``, ``reset_ctl``
   * - 18
     - ``LANES`` of 3, 5 and 6 do not divide 256, so the last group of a row
       has lanes beyond pixel 255 that would read outside the band.
     - minor
     - Such lanes are idle and issue no read, and the packer takes only the
       valid lanes of a group.
     - field unit bench at 3 to 6. The packer is exercised only at the
       chosen ``LANES`` by the top bench.
   * - 19
     - A sample at column 255 with a zero fraction names a tap at column
       256, which does not exist, and a footprint test on all four taps
       would flag every pixel of the last row and column as leaving the
       band.
     - minor
     - The band-exit test reads the sample position, and the second tap
       index is clamped, which changes no result because its weight is
       zero.
     - model unit tests, ``edges``
   * - 20
     - The disparity test applied to left-eye pixels compares a disparity
       with itself along a shifted position and flags depth edges of the
       left view, where the left frame is valid.
     - minor
     - Only right-eye pixels take the disparity test. Left-eye pixels are
       occluded only when their sample leaves the band.
     - ``workload``, ``edges`` (checked against the model)
   * - 21
     - A bilinear result with weights that sum to 256 never exceeds 1,023,
       so a clamp comparison would be logic that no input reaches.
     - minor
     - The clamp to 10 bits is a width cut.
     - model unit tests
   * - 22
     - The padding above a clock gate is found by a rule that asks for a
       buffer with exactly one load. In run r16's tree both lane gates of
       capture bank [1][1] hang on one padding buffer's net, so such a rule
       finds no padding above them.
     - serious
     - A padding chain is found by structure: each of its buffers drives
       only the next buffer of the chain or clock gates' clock pins.
     - ``make padding-report`` on run r16's tree (both gates of bank [1][1]
       below ``delaybuf_0_clk``, ``delaybuf_1_clk``), run r18's clock stage
   * - 23
     - Balancing the tree ahead of the leaf split is impossible, because
       the split works on leaf nets, which exist only once the tree is
       built.
     - serious
     - The clock moves run right after the split and before the timing
       repair of the clock stage, on global-route parasitics, and again
       after the global-route stage's repair, each round judged on
       incremental routes.
     - run r18's clock-stage record: the moves run there, but on the tree
       with spare cells they did not close the cap (393.7 ps on a fresh
       global route, 400.0 ps extracted); run r19's clock-stage record:
       with clock nets on M5 to M7 the stage ended at 369.1 ps and the
       routed base read 355.1 ps extracted; run r23's record: with each
       round of lifts judged on a fresh global route, 358.8 ps at global
       route and 351.4 ps extracted; run r27's record: with the rounds
       judged on incremental routes, padding chains through delay buffers
       and a second lift stage after the global-route repair, 346.1 ps at
       global route and 329.6 ps extracted (``make clock-report``), met
   * - 24
     - A [frozen] placement cannot be kept while the ECO resizes cells,
       since a wider cell that detailed placement moves keeps its name.
     - serious
     - The ECO locks every cell of the routed base around detailed
       placement, undoes any resize to another width, and repairs setup by
       threshold swaps, pin swaps, cloning and buffers only.
     - ``signoff`` frozen check of run r18 (placement and clock tree kept)
       and of run r19's ECO layout (placement kept, 1,008 nets rerouted;
       the clock tree is no longer kept, since the ECO's register lifts
       leave buffers without a load)
   * - 25
     - A detailed route on the routed database moves untouched nets and
       can stop with DRT-1231 on nets that the ECO did not touch.
     - serious
     - ``ECO_ROUTE=held`` (the default from run r19): every net that keeps
       its wires becomes special wiring in a scratch design, which routes
       only the changed nets and the nets near new cells; their wires come
       back by ``read_def -floorplan_initialize``, and nets near a pass's
       markers are released to the next pass. Markers left after the last
       pass, or a scratch route that stops (DRT-1231 among the causes),
       send the ECO to a route of the whole block. Release 1.2 (run r18)
       routed the whole block, because with ``ECO_ROUTE=changed``
       DRT-1231 came back in every pass.
     - run r18's ECO record (DRT-1231 on an untouched scan enable pin in
       every pass of the changed-nets route); run r19's ECO record (a
       whole-block route took setup, hold, slew and the port window to
       misses; the held-wire route gave 1,018 of 69,834 nets new wires in
       two passes with no marker left and no DRT-1231, and moved no other
       wire; signoff counted 1,008 nets rerouted, but its ``routing`` and
       ``drc`` checks found corner-spacing markers where new wires meet
       held ones); run r19's two-round ECO at commit 896c73c (1,236 nets
       rerouted, no DRT-1231, setup and hold met at every corner, 300
       corner-spacing markers at new wires' min-area patches beside held
       wires, four remedies tried and recorded; the last, the marked nets
       routed in the ECO's own database, took 270 markers to 4 in a trial
       and is now the ECO's last step, not yet judged by sign-off); run
       r21's record (two held-wire routes that did not converge); since
       release 1.4 no release uses this ECO, and ``make signoff`` runs it
       only with ``ECO=1``; release 1.6's threshold-voltage ECO changes no
       wire and needs no route; still open
   * - 26
     - A spare cluster pitch taken from the full period is too wide for an
       enable fix, which has well under a period.
     - serious
     - The pitch comes from the tightest clock-gate enable path with the
       present stall fan-out (65 ps of slack at SS in run r17), and is
       20 um.
     - ``make floorplan-check`` (reach from every cell to a cluster)

