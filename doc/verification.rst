Verification
============

The block is verified against a Python reference model that follows the
specification bit for bit. The model's generator writes the stimulus and the
expected output of every bench case into ``tests/cases``, and the
self-checking testbench compares every output beat with them. The bench was
written from the specification and the interface description, independently
of the RTL.

Reference model
---------------

``model/sxe_model.py`` computes both eyes' output of every band, and for each
``LANES`` from 3 to 6 the arbitration cycles of every item, which give the
expected stall and conflict counters. ``model/test_model.py`` holds
hand-worked checks (rounding of negative motion, the tile weights, the
history clamp, the band exit at 4080 and 240, the review case with two
addresses in one bank) and rereads two cases from their files. A changed beat
in a copy of the directed case was seen to fail it. ``make cases-check``
regenerates every case and compares it with the committed files.

.. list-table::
   :header-rows: 1
   :widths: 15 10 20 55

   * - Case
     - Bands
     - Occluded pixels
     - Purpose
   * - ``workload``
     - 4
     - 8.98%
     - the reference workload, a smooth scene with a few depth edges
   * - ``conflicts``
     - 2
     - 51.8%
     - field discontinuities, many conflicting items
   * - ``edges``
     - 4
     - 40.6%
     - band edges and frame corners, exits on all four sides, history clamp
   * - ``directed``
     - 1
     - 1.8%
     - the review's bank-conflict case and conflicts after every field read
   * - ``frames``
     - 3
     - 18.6%
     - one-band frames with their own fraction and threshold

Testbench runs
--------------

Every run ends with ``BENCH PASS`` on the RTL at three lanes. In run r27's
sign-off run on 11 threads the bench check took 136 s with its build, and
the runs simulate for 7.1 s together.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it checks
   * - ``workload``
     - full load, every beat, ``FIGURE pixels_per_cycle`` (2.137), the
       latency bound of 22 cycles in every band, counters
   * - ``idle``
     - clocks running with no input, nothing out, status and counters
   * - ``partial``
     - the workload scene with bands offered at half the full-load rate
   * - ``conflicts``
     - outputs, and the stall and conflict counters against the model
   * - ``backpressure``
     - random sink ``tready``, low for 1, 2, 3 and many cycles
   * - ``registers``
     - reset values, ``WSTRB``, ``SLVERR``, a write and a read of one
       register in one cycle, ``BUILD``, counters
   * - ``edges``
     - the edges case
   * - ``directed``
     - the review's cases 1 and 7, pixel by pixel
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic at its minimum length, sources that run
       on through it, realignment on the next frame
   * - ``reset_behind``
     - ``rst_n`` in the load of a band of one-band frames, after the left
       and history inputs have taken its first four beats and the field
       input none, and later after the left input alone has. All three
       inputs start on the next band, and three and then two bands are
       checked after the resets.
   * - ``reset_twice``
     - ``rst_n`` during band 1 of a frame of three bands, and again once the
       field input has taken the next frame's first beat and waits, taking
       nothing more for 20 cycles, while left and history still discard.
       The agreed frame is kept, all three inputs start on it, and two
       frames are checked.
   * - ``reset_hold``
     - both resets together in mid-load, and later ``rst_n`` alone in
       mid-load with ``ENABLE`` cleared. For 400 cycles after each reset
       every source offers a beat, no input is ready, no beat is taken and
       ``STATUS`` reads ``RESYNC`` alone. ``ENABLE`` is then set, and two
       bands are checked from the frame that the inputs realign on.
   * - ``reset_edge``
     - a second ``rst_n`` that falls in the cycle in which the left input
       first offers the next frame's first beat, with ``tready`` already
       low. That beat is not taken, the field input has taken its own and
       waits, so the agreed frame is kept, and three bands are checked from
       it.
   * - ``reset_random``
     - 24 ``rst_n`` pulses of 8 to 400 cycles at random points, with sources
       that run on through them: at random times, soon after the previous
       pulse while the inputs realign, in the cycle in which a source first
       offers a frame start or one or two cycles later, and in the load and
       process phases. Some pulses come with ``ENABLE`` cleared, some have
       ``ENABLE`` written while ``rst_n`` is low, and some are followed by a
       second pulse 1 to 4 cycles after the first ends. The sources pause at
       random, and one of them at times holds ``tvalid`` low for half a band
       to several frames. After each pulse the outputs are expected from
       the agreed frame, which the bench derives by the rule of the
       specification's Resets section from each source's number of
       transferred beats with ``tuser``. Every beat that appears is checked,
       ``RESYNC`` is checked against the counts, the counts must never lie
       more than two apart before a pulse, and at least two whole bands are
       checked after the last pulse.
   * - ``reset_disabled``
     - both resets at power-up with every source valid in every cycle and
       ``ENABLE`` clear, one-band frames, and nine ``rst_n`` pulses of 8
       cycles, 2,000 cycles apart. ``ENABLE`` is then set. The frame on
       which each input started is read from its source, all three must
       match the frame after the latest frame start taken, and three bands
       are checked pixel by pixel. On the RTL in which left and history took
       a frame start outside the load phase, left and history started on
       frame 16 and the field input on frame 0.
   * - ``reset_storm``
     - both resets at power-up, one-band frames, ``ENABLE`` set and every
       source valid in every cycle. After the first band has come out,
       ``rst_n`` is pulsed 20 times, low for 8 to 15 cycles and then high
       for 250 to 600, so that each pulse comes within about one frame of
       the left and history inputs. After every pulse the three counts of
       frame starts must lie within one of each other. All three inputs
       must then start on the agreed frame, and two bands are checked pixel
       by pixel. On the RTL in which a stream did not wait at the agreed
       frame's first beat, the counts were left 10, history 10 and field 27
       after the 20th pulse, and the field input started 16 frames after
       left and history.
   * - ``reset_wait``
     - one-band frames with sources that run on. In three rounds, left and
       history, left alone, and the field input alone are made to wait at
       the agreed frame's first beat by holding the other sources' ``tvalid``
       low after a first ``rst_n``. From the pins, each waiting input must
       take exactly that beat and then hold ``tready`` low for 400 cycles
       while its source keeps offering beat 1. A second ``rst_n`` comes during
       the wait: the agreed frame is kept and no beat is taken for 200 cycles.
       The held sources then go on, all three inputs must start on the agreed
       frame, and two bands are checked pixel by pixel. A copy of the RTL in
       which the left and history ports were ready again two cycles after
       that beat, and so took beat 1 before waiting, failed it.
   * - ``reset_ctl``
     - ``ctl_rst_n`` alone in mid-traffic, an access in the first cycle after
       it, the frame in flight completes
   * - ``reset_both``
     - both resets together from random input values, in each phase of a
       ``ctl_clk`` cycle
   * - ``config``
     - a configuration write during a frame applies from the next frame

``signoff`` takes twelve runs at most, so ``reset_core``, ``reset_behind``,
``reset_twice``, ``reset_hold``, ``reset_edge``, ``reset_random``,
``reset_disabled``, ``reset_storm`` and ``reset_wait`` share one run
(``+test=reset_core,reset_behind,reset_twice,reset_hold,reset_edge,reset_random,reset_disabled,reset_storm,reset_wait``).
Each test of the list starts from both resets at their minimum lengths, and
each can still be run alone. ``reset_twice`` runs the workload case in frames
of three bands. The case's expected beats still hold, because a band's output
depends only on its own inputs, fraction and threshold.

``reset_random`` takes ``+seed=N``, which picks the case (workload,
conflicts or edges), a frame of 1 to 3 bands and every random choice, and
``+resets=N`` for the number of pulses. It starts from both resets and then
pulses ``rst_n`` alone, because both resets together clear the counts.
Seeds 1 to 100 of ``reset_random`` with ``reset_storm`` pass, with the counts
at most one apart at every pulse. The shared run uses seed 5.

The bench was seen to fail on 13 faults injected at the design's ports in a
wrapper kept outside the repository, among them a flipped data bit, a lost
beat under backpressure, missing ``tlast`` or ``tuser``, ``tready`` high in
reset, wrong response codes, counters and status, and ten extra cycles of
latency.

The field unit has a bench of its own, ``tb/field_unit_tb.sv``, which
``scripts/run_field_unit_tb.sh`` runs at ``LANES`` 3, 4, 5 and 6 with random
stalls, including stalls in the cycle after a field read.

Coverage and mutants
--------------------

``signoff`` measures line and branch coverage over the bench runs and draws
mutants from the RTL. Both pass their bars at three lanes. The runs cover
all 670 lines and 218 branches. They catch all 30 mutants of the general
draw and 19 of the 20 in control logic, where two others were proved
equivalent. The one that survives is the loss of the reset term in the
clock-gate enable of one output FIFO entry. No test can catch it, because the
entry is data, and the FIFO's pointers, which are reset, decide whether it is
read.

A mutant that removes ``reset`` from the clear of the beat counter in
``sxe_stream_in`` (``taken``) cannot be caught either. An input is ready only
in the load phase, so ``load_start`` always sets the count before the port
can take a beat. A copy of the RTL with that change passed all twelve runs
of the bench before ``reset_storm`` and ``reset_wait`` were added; it was not
run against them.

Until ``reset_wait`` was added, the mutation check also left a survivor in
the flop that holds an input's ``tready`` low in the second cycle after the
agreed frame's first beat (``hold_q`` in ``sxe_stream_in`` stuck at 0): a
stream then took beat 1 before it waited, which no test saw unless a reset
came during the wait.

Four-state reset check
----------------------

``scripts/run_x_check.sh`` runs the RTL in Icarus from an unknown start,
holds both resets for their minimum lengths, and demands that no control
output is unknown in 400 cycles after them. A copy of the RTL in which
``bvalid`` kept its value in reset was seen to fail it.

Project measurements
--------------------

Three scripts measure what ``signoff`` does not. Each takes a database (and,
for power, a SPEF), fails when it cannot read something or a figure misses
its target, and was seen to fail once on a bad input. The figures below are
from the placed database of run r03, before any clock tree, so the power
figures rest on a placement estimate of the wires and leave out the clock
tree's buffers. They are measured again on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Script
     - Figure on the placed database
     - Seen to fail on
   * - ``scripts/scan_check.sh``
     - 32 of 32 chains shift as traced, lengths 122 to 238, the 122
       ``ctl_clk`` flops alone in their chain
     - a netlist with one scan input reconnected to another chain
   * - ``scripts/cell_check.sh``
     - SLVT 11.3% of 71,181 cells, 98.3% of flops behind clock gates
     - a database with 14,000 cells swapped to SLVT and 1,000 flops moved to
       the clock port
   * - ``scripts/power_check.sh``
     - idle 3.2% and partial load 52.4% of full-load standard-cell power
       (14.6 mW at the typical corner); sources valid in half the cycles at
       random 78.8%, as information
     - a design whose clock gates all open with the reset, giving idle at
       118.6% of full load

The scan shift simulation is two-state and tests only the shift, with both
clocks in phase. The power runs are zero-delay, so glitches are not counted,
and macro power is listed apart as an estimate from the typical-only SRAM
views.

Not yet run
-----------

The clock measurement and every figure of the routed layout. Counters are not
tested across their wrap, and input ``tready`` is not checked for
single-cycle drops.
