SXE frame extrapolation engine
==============================

The stereo-shared frame extrapolation engine (SXE) takes one rendered
left-eye frame, the previous right-eye output and one motion and disparity
field, and produces the left-eye and right-eye frames for display time. The
SoC has one engine, between the render compositor and the display pipe. It is
hardened as one flat ASAP7 block, ``sxe``, clocked at 1.0625 GHz (941 ps), with
three pixel lanes and nine single-port SRAM macros. Run r27 (release 1.6)
has 60,203 standard cells after synthesis and 70,696 placed in its layout,
spare cells included, in place of the first estimate of about
50,000. The reason is given under Size.

The frame is processed in bands of 16 rows by 256 pixels. For every band the
engine first loads the band's left-eye pixels, the matching band of the
previous right-eye output (the history) and the band's field tiles, and then
processes the band, producing the band's pixels for both eyes on two output
streams. Inputs are accepted only in the load phase.

This document is the specification from which the RTL, the reference model
and the testbench are written. Port and register details are in the
interface description, and what chip integration needs is in the integration
notes.

Terms and formats
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Definition
   * - Pixel
     - 30 bits, R, G and B of 10 bits each, R in bits 9:0, G in 19:10, B in 29:20
   * - Frame beat
     - four pixels in bits 119:0, pixel 0 in the lowest bits. Bits 127:120
       are ignored on inputs and zero on outputs.
   * - Field tile
     - 34 bits: motion x in bits 11:0 and motion y in bits 23:12 (signed
       12-bit, 4 fraction bits), disparity in bits 33:24 (unsigned 10-bit,
       4 fraction bits). Motion and disparity are in pixels. Disparity is
       the right-eye position of a scene point minus its left-eye position,
       so the right-eye pixel at ``x`` shows the left frame's content at
       ``x - d``. This is the opposite sign of the usual disparity of
       parallel views (left-eye position minus right-eye position), and a
       field in that convention inverts depth and puts the band-exit
       fallback on the wrong edge.
   * - Field beat
     - one tile in bits 33:0, bits 63:34 ignored
   * - Band
     - 16 rows by 256 pixels. Band-local coordinates are ``x`` = 0 to 255
       and ``y`` = 0 to 15.
   * - Tile
     - 8 by 8 pixels. A band holds 2 rows by 32 columns of its own tiles.
   * - Band field
     - 4 rows by 34 columns of tiles (136): the band's own tiles and a
       one-tile halo all round. Halo row and column indices are ``r`` = 0 to 3
       and ``c`` = 0 to 33, so that the band's own tiles are ``r`` = 1, 2 and
       ``c`` = 1 to 32. At the frame's edges the render engine repeats the
       edge tiles into the halo.
   * - Frame
     - ``WIDTH_BANDS`` by ``HEIGHT_BANDS`` bands in raster order (band
       columns first). A field of 0 means 256. The 2,560 by 2,560 display is
       10 by 160 bands.
   * - ``LANES``
     - number of pixel lanes, a package parameter from 3 to 6. It is 3 in
       this build, the count whose first synthesis came nearest the planned
       50,000 cells (run r01: 66,488 cells, against 81,416 at four lanes).

In the formulas below ``>>`` is an arithmetic shift to the right (a division
by a power of two that rounds towards minus infinity), and ``&`` is a bitwise
AND on two's complement values. Every rounding is half up, that is
``(v + 2^(n-1)) >> n``.

Function
--------

Processing order
~~~~~~~~~~~~~~~~

A band is processed row by row. Each row is cut into groups of ``LANES``
pixels, ``G = ceil(256 / LANES)`` groups a row, where group ``g`` covers
``x = g * LANES + j`` for lane ``j``. Lanes whose ``x`` exceeds 255 in the last
group of a row are idle. Each group is processed twice, first for the left eye
and then for the right eye, and each of these is an *item*. One item enters
the lanes a cycle, so each output stream receives ``LANES`` pixels every two
cycles. Both items of a group share one field result.

Field interpolation
~~~~~~~~~~~~~~~~~~~

Let ``V[r][c]`` be one component of tile ``(r, c)`` of the band field (motion
x, motion y or disparity, as a plain integer in 1/16 pixel). For the pixel at
``(x, y)``:

.. code-block:: text

   c0 = (x + 4) >> 3          wx = (2 * x + 9) & 15
   r0 = (y + 4) >> 3          wy = (2 * y + 9) & 15
   top    = (16 - wx) * V[r0][c0]     + wx * V[r0][c0 + 1]
   bottom = (16 - wx) * V[r0 + 1][c0] + wx * V[r0 + 1][c0 + 1]
   v      = ((16 - wy) * top + wy * bottom + 128) >> 8

The weights place each tile's value at its centre, so ``wx`` runs 9, 11, 13,
15, 1, 3, 5, 7 across a tile. Both weights are 4-bit and never zero. The
result has the width and format of the component (motion ``mx``, ``my``
signed, disparity ``d`` unsigned). A group of up to six lanes spans at most
three tile columns, ``c0`` of its first lane to ``c0 + 1`` of its last.

Extrapolation
~~~~~~~~~~~~~

Motion is scaled to display time by the 8-bit fraction ``f`` of the
``FRACTION`` register, read as ``f / 256``:

.. code-block:: text

   ex = (mx * f + 128) >> 8
   ey = (my * f + 128) >> 8

``ex`` and ``ey`` are signed 12-bit with 4 fraction bits. A motion vector
points from the output pixel to its source, so a positive ``ey`` samples a
lower row.

Sample positions
~~~~~~~~~~~~~~~~

Positions are in 1/16 pixel, relative to the band. The left-frame sample of a
pixel is displaced by the extrapolated motion, and for the right eye also by
minus the disparity:

.. code-block:: text

   sx = 16 * x + ex - (eye is right ? d : 0)
   sy = 16 * y + ey

The left-frame sample *leaves the band* when ``sx < 0``, ``sx > 4080``,
``sy < 0`` or ``sy > 240``. The history sample is taken at the
motion-extrapolated position, clamped to the band:

.. code-block:: text

   hx = min(max(16 * x + ex, 0), 4080)
   hy = min(max(16 * y + ey, 0), 240)

Clamping the history position keeps every history tap inside the band, so a
pixel whose left sample leaves the band never reads history from the far side
of the band.

Occlusion
~~~~~~~~~

The *sampled disparity* ``ds`` of a pixel is the disparity of the band's own
tile that holds its left-frame sample, ``D[1 + (sy >> 7)][1 + (sx >> 7)]``,
read from the band field without interpolation. A pixel is *occluded* when
its left-frame sample leaves the band, or when it is a right-eye pixel and
``|ds - d| > T``, where ``T`` is the 10-bit ``THRESHOLD`` register (4
fraction bits). Left-eye pixels use only the band-exit test. An occluded
pixel takes the history sample and issues no left-frame read, and any other
pixel takes the left-frame sample and issues no history read.

Bilinear filter
~~~~~~~~~~~~~~~

The chosen sample position ``(px, py)`` (``(sx, sy)`` or ``(hx, hy)``) selects
four taps of its strip:

.. code-block:: text

   ix = px >> 4    fx = px & 15    ix1 = min(ix + 1, 255)
   iy = py >> 4    fy = py & 15    iy1 = min(iy + 1, 15)

For each colour channel, with ``P(col, row)`` the channel value of the strip's
pixel:

.. code-block:: text

   top    = (16 - fx) * P(ix, iy)  + fx * P(ix1, iy)
   bottom = (16 - fx) * P(ix, iy1) + fx * P(ix1, iy1)
   out    = ((16 - fy) * top + fy * bottom + 128) >> 8

The tap clamp only acts where the fraction is zero, so it never changes a
result. The weights sum to 256, so ``out`` never exceeds 1,023 and the clamp
to 10 bits is a width cut with no comparison. The output pixel is the
filtered history sample for an occluded pixel and the filtered left-frame
sample otherwise.

Bands, frames and the load phase
--------------------------------

Each band takes exactly 1,024 beats on the left-eye input, 1,024 beats on the
history input and 136 beats on the field input. Frame beat ``k`` of a band
holds pixels ``x = 4 * (k & 63)`` to ``x + 3`` of row ``y = k >> 6``, and field
beat ``k`` holds tile ``r = k / 34``, ``c = k mod 34``. Input ``tlast`` is not
read, because the beat counts define the band. Input ``tuser`` must be set on
the first beat of every frame and on no other beat. Each stream counts these
beats in every transfer, and the counts realign the streams after a core
reset.

The engine moves through three phases:

#. *Frame boundary.* The engine copies the configuration registers into its
   own working copy in every cycle. Once the copied ``ENABLE`` is 1 it enters
   the load phase of the frame's first band.
#. *Load.* Each input stream is ready until it has taken its band's beats.
   The three streams load independently, and the phase ends when all three
   have their band.
#. *Process.* Every item of the band passes through the lanes. When the last
   item has issued its reads, the strips are free, and the engine enters the
   load phase of the next band, or the frame boundary after the frame's last
   band. Output of the band's last items overlaps the next load.

Configuration writes therefore take effect from the next frame. A write whose
response is returned while the engine waits at a frame boundary applies to
the frame that follows. The ``ENABLE`` bit is also read only at a frame
boundary, so clearing it stops the engine after the frame in progress.

Each output stream carries its eye's 1,024 beats of the band in raster order.
``tlast`` is set on beat 1,023 of every band, and ``tuser`` on beat 0 of the
first band of a frame.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A full-load band at ``LANES`` = 3 takes 1,024 load cycles and 2,752 process
cycles (86 groups of two items in each of 16 rows) for 8,192 output pixels,
2.17 pixels a cycle before hand-over, bubbles and stalls. At four lanes the
process phase is 2,048 item cycles.

With sources that are always valid, the load phase lasts 1,027 cycles: the
first beats are taken in its second cycle, and the process phase starts 2
cycles after the last beat, once it is written. The first band after a reset
loads for 2 cycles more, while the streams wait for each other at the agreed
frame's first beat. The process phase then lasts
its item cycles, its stall cycles and 53 cycles without an item: 5 from its
start to the first item, 3 at the start of each row but the first (45) while
the field unit loads the row's tile window, and 3 from the last item until
its reads have issued. The next band's load phase starts in the following
cycle, so a band without stalls takes 3,832 cycles. A stall can fall in one
of the cycles without an item, and the two then count once, so a band with
stalls can take fewer cycles than the sum. The second band of the
testbench's ``conflicts`` case took 4,013 process cycles: 2,752 items, 1,216
stall cycles and 45 cycles with neither an item nor the stall.

The engine must sustain at least 1.6 output pixels a cycle on the reference
workload of the testbench (``workload``), which covers 2,560 by 2,560 pixels
an eye at 120 Hz (1.48 pixels a cycle). It is built by the case generator of
the reference model from these values:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Frame
     - 2 by 2 bands (512 by 32 pixels), one frame
   * - ``f``, ``T``
     - 128 (0.5), 32 (2 pixels)
   * - Disparity
     - 2 + 0.025 ``x`` + 0.2 ``y`` pixels at each tile centre (``x``,
       ``y`` in pixels), with two nearer objects over the full height:
       tile columns 10 to 17 at 12 pixels and tile columns 32 to 46 at 40
       pixels
   * - Motion
     - ``mx`` = 3 + sin(``x`` / 90) pixels and ``my`` = 0, plus 1 and 0.5
       pixels on the first object and -1 and 0 on the second
   * - Left frame and history
     - smooth 10-bit textures of stripes and blobs with saturated patches
       and noise of 12 codes RMS. The history is an unrelated texture moved
       5 pixels left.
   * - Result
     - 8.98% of the output pixels occluded, no bank conflict at ``LANES`` =
       3
   * - Sources and sinks
     - always valid and always ready

With the sinks ready and no bank conflict, the first output beat of a band is
valid no more than 22 cycles after the cycle in which the last input beat of
the band was accepted, provided that the band's field tiles were complete at
least 8 cycles earlier. Of these, 2 cycles capture and write the last beat,
and at most 20 run from the first group's field lookup to its output beat.

Bank conflicts and the stall
----------------------------

Each strip has four banks. A row of a band is 64 words of four pixels, and
the word at row ``y``, word ``w`` lies in bank ``{y[0], w[0]}`` at address
``{y[3:1], w[5:1]}``. A bilinear footprint covers two adjacent rows and at
most two adjacent words, so it touches each bank of its strip once at most.

In every item, each active lane requests the words of its four taps in the
strip that it reads. For each of the eight banks the requests may name several
distinct addresses. An item occupies ``N`` arbitration cycles, where ``N`` is
the largest number of distinct addresses requested from one bank, and at least
1. A bank serves one address a cycle, every lane that requested that address
at once, lowest lane first. An item with ``N`` > 1 is a *conflict*, and it
holds the pipe above the SRAMs for ``N - 1`` cycles. Lanes that request the
same address never conflict.

The arbiter registers the conflict, loads the unserved requests into its own
pending register and sets the stall on one edge. The stage above it took the
next item on that same edge, because the stall was still low. While the stall
is set, every stage from the field unit down to the arbiter's input holds.
The stall is replicated, one register copy a lane and one for the field unit,
each computed from the same inputs, because its fan-out to the clock-gate
enables of every lane must fit in about 650 ps.

Stages below the SRAMs never hold. Every SRAM read is captured on the next
edge, whatever the stall, and an item leaves the capture stage as soon as
every lane's reads have returned. The filters, the occlusion select and the
output packing pass items or bubbles on every edge into the output FIFOs, so
no read that returns during a stall can overwrite an item that is waiting.
Each output FIFO has a registered almost-full flag that joins the stall, set
while its free space is no more than the beats that can still arrive from the
pipe after the flag rises.

Without output backpressure the stall counter therefore grows by ``N - 1`` for
every item, and the conflict counter by one for every item with ``N`` > 1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 50

   * - Memory
     - Macro
     - Count
     - Contents
   * - Left-frame strip
     - ``fakeram_256x128``
     - 4 banks
     - the current band, 16 rows by 256 pixels
   * - History strip
     - ``fakeram_256x128``
     - 4 banks
     - the same band of the previous right-eye output
   * - Field tiles
     - ``fakeram7_256x34``
     - 1
     - the band field, tile ``(r, c)`` at address ``{r[1:0], c[5:0]}``

The field unit also keeps a 64-entry register copy of the disparity of the
band's own tiles, written during the load, for the sampled-disparity look-ups
of every lane.

Each macro sits in a wrapper (``sxe_sram_256x128``, ``sxe_sram_256x34``) that
holds chip enable low and gates the macro's clock in every cycle without an
access, because the kit's Liberty charges read energy on every clock edge.
Read data is valid only in the cycle after the read, since the kit's model
drives X after an edge with chip enable low. The kit's behavioural model ORs
each write into the old word, so the project's own model of each macro, which
overwrites, is used in every RTL and netlist simulation.

The Liberty views of the macros are typical-only (218 ps clock to output,
50 ps setup and hold). Timing carries a 10% derate on them, and every figure
that rests on them is an estimate.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``sxe_axil_regs`` (``ctl_clk``)
     - AXI4-Lite slave and the configuration registers, with read access to
       status and counters
   * - ``sxe_counters``
     - band, stall, conflict and occluded-pixel counters on ``clk``
   * - ``sxe_band_control``
     - phases, frame position, the working copy of the configuration, the
       count of frame starts on each input stream
   * - ``sxe_stream_in`` (two)
     - left-eye and history beats into their strips, bank and address from
       the beat count, realignment after reset
   * - ``sxe_field_unit``
     - field beats into the field SRAM and the disparity copy, the tile
       window, interpolation, extrapolation, one item a cycle
   * - ``sxe_gather`` (per lane)
     - sample positions, band-exit test, sampled disparity, occlusion flag,
       tap banks, addresses and pixel selects
   * - ``sxe_bank_arbiter``
     - per strip and bank one address a cycle, the pending register and the
       replicated stall
   * - ``sxe_bank_capture`` (per bank)
     - beside each macro, cuts the read word to the pixels that each lane
       needs and captures them
   * - ``sxe_bilinear`` (two per lane)
     - tap weights, horizontal and vertical interpolation, rounding
   * - ``sxe_occlusion`` (per lane)
     - selects the history result where the flag is set
   * - ``sxe_stream_out`` (two)
     - packs ``LANES`` pixels every two cycles into four-pixel beats, the
       output FIFO and its almost-full flag
   * - ``sxe_clock_gate``, ``sxe_sram_*``
     - wrappers around the kit's ICG cell and the macros

The pipeline, in ``clk`` cycles from the field lookup, is the same at every
``LANES``. The field unit blends the upper tile row of a group in one cycle
and the lower row in the next through one shared multiply-add a lane, which
lets a single buffer column a tile row keep up with the window at six lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 15

   * - Stage
     - Cycles
   * - field read and capture
     - 2
   * - tile and weight select
     - 1
   * - horizontal interpolation, upper and lower tile row
     - 2
   * - vertical interpolation
     - 1
   * - extrapolation into the item register
     - 1
   * - gather
     - 2
   * - arbitration
     - 1
   * - SRAM read and capture
     - 1
   * - filters
     - 3
   * - occlusion select
     - 1
   * - packing and output register
     - 2
   * - total, against 20
     - 17

The testbench measures 20 cycles from the last input beat of a band to its
first output beat at three lanes (18 at four), against the bound of 22.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 941 ps
     - everything but the register interface
   * - ``ctl_clk``
     - 1,882 ps
     - the AXI4-Lite slave and the configuration registers

``ctl_clk`` is made outside the block by dividing ``clk`` by two, and its
rising edges are aligned to rising edges of ``clk`` at the ports, within
20 ps at every corner. The two domains are one timing domain, and paths
between them are single-cycle paths of 941 ps with no synchronizer. The port
skew is added to the uncertainty of every path between the two clocks.

Each domain has an active-low reset that is synchronous to its clock at the
port. Every register that needs a reset uses it synchronously, and every
clock-gate enable includes the reset of its domain, so gated registers are
reset too. Each ready output is forced low in every cycle in which the reset
of its domain is low at the port.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the pipeline, the phases, the output streams, the counters
       and the working copy of the configuration. A band in flight is lost.
       The configuration registers keep their values. The three input
       streams then realign on one frame (below).
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - Returns the registers to their defaults and drops any AXI4-Lite
       transaction in progress without a response. The engine completes
       the frame in flight with its working copy, and then waits at the
       frame boundary, because the default ``ENABLE`` is 0.

Each input stream counts the beats with ``tuser`` that it takes or discards,
modulo 16, and the counts survive ``rst_n`` alone. In running order the three
counts differ by one at most, because the load phase of a frame's first band
starts only when every stream holds the band before it. After ``rst_n`` the
streams realign on one frame, the agreed frame. Each stream discards beats in
the load phase until the first beat of the agreed frame, takes it as beat 0
of the frame's first band, and then holds ``tready`` low until the other two
streams have taken theirs, so that the three load the band together. At each
``rst_n`` the agreed frame stays if some but not all of the streams have taken
its first beat, and otherwise becomes the frame that follows the latest frame
start that any stream has taken. A stream that waits keeps its beat 0 in
memory through the reset. No stream takes a beat outside the load phase, so
resets while ``ENABLE`` is 0 move no stream on.

A stream with short bands therefore cannot run ahead of the others, and the
three counts never lie more than two frame starts apart. The streams realign
on one frame however many core resets come and however close together, and
a source that stalls or sends nothing only holds the other two at the agreed
frame's first beat.

Sources may run on through ``rst_n`` alone from any point of their
frames. A source that restarts at a frame start during ``rst_n`` alone is
realigned correctly only if every stream had taken the same frames' first
beats before the reset, because a restarted frame cannot be told from the
next one. Both resets together clear the counts, and each stream then starts
on its next beat with ``tuser``. Use both resets when the sources restart,
as at power-up.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 941 ps, ``ctl_clk`` 1,882 ps
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``ctl_clk`` 10 ns, in phase from the tester
     - nothing

In shift mode ``scan_en`` is 1 on the tester, but the constraints leave it
free. The timer passes no clock through a clock gate whose test enable is
held at 1, so a case value would leave every flop behind a gate untimed.
With ``scan_en`` free, both the functional and the scan input of every flop
are timed at the shift period.

Scan
----

Every flip-flop is scanned, in 32 chains of at most 500 flops stitched by
placement. The ``ctl_clk`` flops have chains of their own, and no chain mixes
the two clocks. ASAP7's scan flop has only an inverted output, so the chains
invert. The SRAMs are not scanned. The scan ports stand in the RTL with the
outputs tied low, and the flow rewires them when it stitches the chains.

Clock gating and power
----------------------

Every pipeline register group is clocked through an explicit
``sxe_clock_gate`` (the kit's ICG cell, test enable on ``scan_en``), enabled by
its stage's valid, the stall and, for the filters, the occlusion flag. At
least 90% of the flops must be gated. The filter whose result will not be
used holds its input registers, which keeps the filters of idle lanes quiet.

Power is measured against the sustained full-load run:

* Idle means the clock running and no valid input. Standard-cell power must
  then stay at or under 15% of full load, so nothing toggles in idle but the
  clock trunk above the gates.
* Partial load is the full-load scene, with under 10% of pixels occluded,
  with the sources offering beats at half the rate that the full-load run
  sustains, so that bands arrive at half the rate. Its power is then about
  half the full-load power plus half the idle power, and must be at most
  60% of full load. A source that is valid in half the cycles at random is
  a different load, because the engine takes input only in the load phase.
  That figure is reported beside the target, as information.

Flops are RVT. The clock tree's buffers and gates are SLVT, the gates
``ICGx4``: with RVT buffers and ``ICGx1`` gates the registers' clock arrived
at about 484 ps on average and 538 ps at most against the insertion cap of
350 ps (runs r08 and r10). Logic may use LVT and SLVT, with SLVT at most 28%
of the cells, clock tree included.

Physical design
---------------

The targets are a core clock of 941 ps at SS, 0.63 V and 100 C with 5% OCV,
hold also met at FF, setup uncertainty 30 ps and hold uncertainty 8 ps, clock
insertion delay at most 350 ps on ``clk`` and 420 ps on ``ctl_clk``, static IR
drop at most 3% a rail with 3.5 mW assumed for each macro, signals on M2 to
M7 and only power on M8 and M9.

The outline is a rectangle about 1.6 to 1 wide, sized for 54% starting
utilization from the scan-replaced netlist's area (standard cells, taps and
macros over the core). The plan's estimate at ``LANES`` = 4 is 8,700 um2 of
cells with scan flops and 11,611 um2 of macros, a core of about
37,600 um2, or 245 by 153 um. The flow computes the outline from the
synthesized netlist, and the outline is fixed at RTL freeze.

Size
~~~~

The first estimate of about 50,000 standard cells was made for four lanes.
The first synthesis of the full RTL gave 81,416 cells at four lanes and
66,488 at three (run r01), so ``LANES`` is 3, the fewest lanes that this
specification allows. The lane pipe holds most of the cells, and its
bilinear filters hold about 60% of the pipe's cells and its bank captures
about 25%. Both grow with every lane, so no allowed lane count reaches the
estimate. Three lanes still sustain 2.137 output pixels a cycle on the
reference workload in runs r16, r17, r20, r21, r23 and r27, against the 1.6 required.

The pipeline changes that met the 941 ps period (runs r04 and r07) brought
the synthesized count down to 60,171 standard cells in run r16. The clock
tree and timing repair then add buffers, and run r16's final layout has
67,353 standard cells, tap and fill cells not counted. Its final report
lists 1,714 clock buffers, 676 clock inverters and 8,443 timing repair
buffers among them. The timing ECO of run r17 adds 190 cells to that
layout (67,543). Run r18's routed base has 67,822 cells of the function and
the 1,305 spare cells, which are counted apart; the timing ECO adds 146 cells and resizes 14 (67,968 of the function). Run r20, with the realignment logic, synthesizes
to 60,115 cells, and its final layout places 68,836 cells with the spares
after its timing ECO added 228 cells and resized 4. Run r21, whose frame
streams take beats only in the load phase, synthesizes to 60,117 cells, and
its routed base, the layout of release 1.4, places 68,772 with the spares.
Run r23, with the same RTL, slew repair 20% under the limit and hold repair
20 ps over at global route, places 69,844 in its routed base, the layout of
release 1.5. Run r27, whose input streams wait for each other after a core
reset, synthesizes to 60,203 cells and places 70,696 with the spares, its
clock lifts at global route and their second repair included; its
threshold-voltage ECO resizes one cell, the layout of release 1.6.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit be2c68a. From its netlist (8,280.6 um2 of
standard cells with 8,166 flops priced as scan flops, 228.6 um2 of taps and
11,610.9 um2 of macros), 54% starting utilization gives the outline that is
now fixed as a target:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 250.56
     - 157.68
     - 39,508.3
   * - Core, 2.16 um inside the die
     - 246.24
     - 153.36
     - 37,763.4

The core's steps are multiples of the row height and the M4 pitch, so the
starting utilization is 53.3%, not exactly 54%. A later RTL change needs a
reason from a report, a review finding or a failing test, and is listed here
with that reason:

* Commit 600ca41 keeps the gather's 192 early tile decode registers under
  their names. signoff's ``rtl`` check on the layout of run r08 could not
  pair the three ``request_flag`` registers with the RTL, because synthesis
  had renamed the registers that feed them. The function and the flop count
  are unchanged, and the outline above is the same from the new netlist.
* Commits b391c4a and 159ce43 realign the three input streams on one frame
  after a core reset. Before them, each stream ended its realignment on its
  own next beat with ``tuser``, so a stream whose source had not yet sent
  the loading frame's first beat started one frame behind the others, as
  did streams after two resets within one frame time. The testbench's
  ``reset_behind`` and ``reset_twice`` fail on the RTL before the change,
  and ``reset_edge`` fails without the second commit, which counts a frame
  start only when the port took its beat. Band control gains three 4-bit
  counts of frame starts and a 4-bit target, and the outline above is
  kept.
* Commit eceb7d6 makes the left-eye and history streams ready only in the
  load phase, as the field stream is. Before it, they took the frame's first
  beat outside the load phase while realigning and held it, and each
  ``rst_n`` while ``ENABLE`` was 0 dropped that beat and moved them one frame
  start further from the field stream, which was not ready. After 8 such
  resets the field stream realigned on a different frame. The testbench's
  ``reset_disabled`` fails on the RTL before the change. Each frame stream
  loses its hold flop and the flop that duplicated ``tready``.
* Commit 1c66bee makes a stream that takes the agreed frame's first beat
  wait for the other two, and keeps the agreed frame at a core reset while
  some but not all of them wait. Before it, core resets that came faster
  than a frame of the left and history inputs let the field input, whose
  bands are 136 beats long, take one frame start more at every reset while
  left and history were still discarding their 1,024-beat bands. Their
  counts drifted apart by about one for every two resets until the
  modulo-16 comparison took the wrong stream as the latest, and frames
  combined the left-eye and history beats of one frame with the field of a
  later one. The testbench's ``reset_storm`` fails on the RTL before the
  change, with the field input 16 frames ahead after 20 resets. Band control
  gains five flops, each frame stream two and the field load one, and the
  outline above is kept.

Placement
~~~~~~~~~

* The eight strip macros stand in one row along the south edge, the left
  strip in the west half near its input and the history strip in the east
  half. They face each other in pairs, one of each pair mirrored, so that
  each pair shares one channel that holds the pins of both macros and their
  bank capture logic.
* The field macro stands at the north edge, near the field pins.
* The lanes' field, gather and arbiter logic sits in the centre of the logic
  band above the macros, the left-sample filters above the left strip, the
  history filters above the history strip, and the occlusion and output
  packing at the east edge. The stream writers sit at the west edge.

The ``clk`` root buffer stands beside the north-centre pin. The tree
builder's trunk of SLVT buffers reaches the clock gates, swapped to ICGx4
SLVT before the tree, after the root and two to four more buffers (delay
buffers included), and each gate drives its registers through two or three
buffer levels; the stall copies sit at the median
of the gates that they enable. The macro clock pins hang on the register
tree: they are taken off before the tree and joined to their gated clocks
after it. A leaf net whose sinks lie in more than one space of the macro
row (a channel, a gap behind a macro, or the band above) gets one buffer for
each space after the tree is built. The net above those buffers then drives
buffers only, and the router keeps such nets on the clock layers (M5 to M7)
over the macros, where a leaf net would take M2 and M3 round them (run r10
had 185 register clock pins over 60 ps of slew at global route, run r15 had
10). Registers whose centre lies more than 50 um from the buffer that
clocks them get a buffer of their own at that centre: in run r21 the tree
builder hung ten registers on a branch buffer 61 um away, and their clock
pins read 81.7 ps of slew at TT against 60 ps.
The double-spacing rule that the tree builder gives each tree's root net
stays on clock nets that span 40 um or more; the short roots behind the
gates route without it. The tree builder pads the clock of a gate whose
branch it expects to be short with delay buffers, and the leaf split, which
comes after it, lengthens some of those branches: in run r16 the two lane
branches of one capture bank sat below two delay buffers and held the
latest registers of the block (394.4 ps at SS against the 350 ps cap) and
the two port registers 87 ps after the mean. The clock stage therefore
makes its moves itself, right after the split and before its timing repair,
on global-route parasitics. It moves the clock pin of each gate whose
registers end after 355 ps up its padding chain, then lifts the buffer of
each register still after 352 ps up its own gated branch, never past a
gate, aiming at 335 to 340 ps, and lifts any port register more than 35 ps
after the mean the same way. A padding chain is a run of the tree builder's
delay buffers (``delaybuf_*``) in which each drives only the next one, clock
gates' clock pins or other buffers that lead only to gates (in run r16 both
lane gates of bank [1][1] hang on one padding buffer's net, and in run r23
the padding buffer of the latest lane gate also fed a second one).

Each round of lifts is judged on the global route: a lift that does not
bring its own register or gate 3 ps earlier is undone, and the whole round
is undone if the latest ``clk`` register then reads later than before it. A
lift's estimate leaves out the wire that the new connection adds and the
load it puts on the higher net, and in run r21, whose rounds were not
judged, the leaf lifts moved four spare flops' split buffers onto one net of
the tree and the latest register went from 364.2 to 398.8 ps. The first
route of the stage is a full one and every later one is incremental,
routing only the nets that changed, because a second full route in one
session reads the same tree later: in run r26's clock stage the first route
read 387.1 ps and a third one 447.8 ps, after the gate lifts had been undone
on that bias. Buffers that the moves leave without a load are removed, and
the tree's cells are locked through the stage's repair legalization.

The global-route stage lifts once more, after its own repairs, because its
reading is the one that the routed layout follows (run r23: 358.8 ps there,
351.4 ps extracted), while the clock stage's routes precede two timing
repairs (on run r23's database a first route before the global-route
stage's repair read the tree 35 ps later than one after it). Gates whose
registers end after 340 ps are lifted up their padding, then the buffers
above registers still after 340 ps, spare flops among them, aiming at
325 ps. Each round is routed incrementally and judged as at the clock
stage, except that a round is kept unless the latest register reads more
than 3 ps later, the spread of two routes of the same tree. Hold is then
repaired again with the stage's 20 ps margin, and the clock tree's cells
stay locked through the stage's repairs.

Slew and capacitance repair at placement and global route aims 20% under
the limits, since global-route wires read shorter than the routed ones: run
r21's routed base, repaired to the limits themselves, had 80 pins over the
320 ps slew limit at SS, up to 19% over, on long scan and capture-flop nets
driven by ``SDFHx1`` and on a 102-load net. Hold repair aims 15 ps over at
the clock stage and 20 ps over at global route, where run r21's fast-corner
hold of 14.9 ps became 2.2 ps at sign-off's FF corner.

Clock nets are routed on M5 to M7 (signal nets on M2 to M7). The tree
builder clusters clock gates by distance, and some gate nets reach from one
channel into the next: in run r18 one leaf buffer drove six lane gates of
strip 1 in the neighbouring channel through 160 um of wire, 60 ps of it on
M4, and those lanes held the latest registers, the port registers outside
their window and the hold misses at FF. On M5 to M7 the same tree read
360.0 ps at its latest register on a fresh global route, against 395.2 ps
on M4 to M7; feed buffers at the far gates gained 3 ps, since the long wire
stays (run r19's clock-stage record). In run r19 the latest register read
369.1 ps at the end of the clock stage and 366.5 ps at global route, every
port register inside its window. ``ctl_clk`` is delayed at its pin until its
registers' mean arrival meets that of ``clk``. The planned insertion was 300 ps at the slow
corner; run r10 put the ``clk`` registers at 311 ps on average with
placement wires. The grid has M1 and M2 rails, M5 straps over the macros to
their M4 supply pins and a mesh on M6 to M9.

Spare cells
~~~~~~~~~~~

The layout holds clusters of spare cells, so that a late functional change
can be made in metal only. A cluster holds the cells of the usual late
fixes: an added or inverted term in an enable or a select, and a one-bit
control register with its decode and an OR into a synchronous clear.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
   * - ``INVx2`` (LVT)
     - 2
   * - ``BUFx2`` (LVT)
     - 1
   * - ``NAND2x1`` (LVT)
     - 2
   * - ``NOR2x1`` (LVT)
     - 2
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
   * - ``XOR2x2`` (LVT)
     - 1
   * - ``SDFHx1`` (RVT, the design's scan flop)
     - 1
   * - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each

The tightest path that a late fix joins is an enable into a clock gate,
which has well under a period, less where the gate's clock is lifted. With
the present stall fan-out the tightest such path in the lanes had 65 ps of
slack at SS in run r17 (the filter tap gate of lane 0). A fix adds one
spare gate and a detour to its cluster and back. At SS, an LVT ``NAND2x1``
takes about 18 ps and 0.9 ps for each micron of wire it drives, and the
gate that now drives the detour (an ``AO21x1`` in RVT, say) loses about
1.1 ps for each micron it gains, so a fix that lies R um from its cluster
costs about 18 + 2.0 R ps. Within the 65 ps of the tightest enable, R may
be at most about 23 um. The clusters therefore stand on a grid of 20 um in
the band above the macro row and down each space of the row (the four pin
channels and the gaps between the pairs), which puts every cell within
20 um, Manhattan, of a cluster's centre.

The flow creates the clusters once global placement has spread the logic,
with every input tied low through the cluster's own ``TIELOx1`` and the
``TIEHIx1`` output left open for the change that needs it. The gates and
ties are ``dont_touch``, so repair neither uses nor moves them. The spare
flops are clocked from ``clk`` and join the tree when it is built, so that a
change needs no new clock sink. They stay free of ``dont_touch``, on which
the tree builder stops. They are not on a scan chain, and they count as
ungated flops in the gated share. A change that uses one must stitch it into
a chain.

At 87 clusters of 15 cells, the spares are 1,305 cells, about 2.1% of the
cells and 1.7% of the cell area. That share buys the reach above on every
cell of the block, and the 54% utilization leaves room for it. The spares are
counted apart from the function's cells in the size and in ``make
cell-check``, and ``make floorplan-check`` fails when a cluster is missing,
a cluster's mix is short, or a cell lies farther from a cluster than the
pitch.

Engineering changes
~~~~~~~~~~~~~~~~~~~

``make eco`` works on the routed database in two steps. ``make signoff``
judges the routed base and runs the ECO first only with ``ECO=1``. The clock step
passes the routed base on unchanged unless ``ECO_CLOCK_MOVES=1``; with it,
it lifts late gates up their padding and late leaf buffers and port
registers up their own branch, as the clock stage does, on the final
stage's extracted parasitics. The timing step first lifts the leaf buffer
of every port register later than its window less 15 ps after the mean, at
SS and at FF, never to an estimate earlier than the window less 15 ps
before it. It then repairs slew and capacitance, setup by
threshold swaps, pin swaps, cloned gates and buffers, and hold by buffers
with a 10 ps margin, all on the base's extracted wires (the slew margin is
10% too). With ``ECO_LATE_LIFT`` (340 ps) it also lifts the leaf buffer of
each ``clk`` register later than that at SS. A resize to
another width is undone, and every cell of the routed base is locked while
the new cells are legalized, so the base keeps its placement and its clock
tree's cells. The ``[frozen]`` table of ``signoff/sxe.toml`` holds the ECO
to this against the routed base.

The ECO then routes only the nets that it changes (``ECO_ROUTE=held``).
Every other net's wires become special wiring in a scratch design
(``flow/eco_hold.py``), which the global and detailed routers take as
fixed shapes; nets with a wire on M1 to M3 over a new cell are released
with the changed nets, since a held wire over a new pin leaves it without
access. The scratch session routes them, and ``read_def -floorplan_initialize`` gives them their new wires
in the ECO's database and changes nothing else. Each later pass keeps the
earlier wires and releases the nets that the previous pass's markers name
and every net other than a clock net within 1 um of a marker. On run r20
those boxes released 31 clock nets by their upper-layer wires, among them a
spare flop's leaf and split nets, which came back mostly on M3 and M4, and
that flop's insertion rose to 422 ps. Holding every clock net instead left
markers at pins under held clock wires that no pass cleared (run r21's
first ECO attempt). A pass runs ten iterations, except after two passes in a
row that left markers, when it runs to the router's end.
Markers after twelve passes, or a scratch route that stops, send the ECO to a route of the whole block
(``ECO_ROUTE=whole``), which moves every wire, the clock's too: on run
r19's base it took setup, hold, slew and the port window from passing to
misses of the size of the repair's margins. ``ECO_ROUTE=changed`` routes
the changed nets in the ECO's own database; in run r18 its passes ended on
markers against wires without guides and on DRT-1231 at an untouched scan
enable pin.

After the held-wire route's last clean pass the ECO runs the router's own
check (``check_drc``) on the whole database, in which every wire is a
regular wire, and reports the markers that name a net it routed again. The
scratch route does not hold its new wires' min-area patches to corner
spacing against the held special wiring: on run r19 the check found 230
such corner-to-corner markers after the first timing round and 270 after
the second, and signoff's ``routing`` check 300 on the final layout.
Routing their nets again in further held-wire passes (``ECO_CHECK_ROUNDS``
above 1) took 291 markers only to 255. The ECO therefore routes the nets of
the check's markers once more in a session on its own database
(``flow/eco_marked.tcl``, ``ECO_MARKED_ITERATIONS``, 2 detailed-route
iterations): they lose their wires and every other net keeps its wires as
regular wires without guides, so that the router holds the new wires to
every rule against them and moves nothing else. On run r19's final layout
that route took the markers with a routed-again net from 270 to 4 in about
32 minutes, and the check runs again after it. If the check then names at
least as many markers as before, the held-wire wires of those nets are put
back. A session that stops on DRT-1231 (a pin without access point) names a
pin of a net that kept its wires. That net joins the named ones and the
session runs again, up to three times. Run r20's session stopped in its
third iteration on a scan input in both timing rounds, and so did a session
on its final layout with that input's net released, so two iterations are
run.

The timing step runs again on its own result, on its own extracted
parasitics and without further clock lifts, until setup and hold are met
at SS and FF with no slew or capacitance miss and every port register
inside its window, up to ``ECO_TIMING_ROUNDS`` (2) rounds: each round's
route adds wire that its repair could only estimate.

Verification
------------

A Python reference model, written from this specification, is bit-exact in
formats and rounding, and a committed generator writes the testbench's
stimulus and expected outputs. The self-checking testbench is written from
this specification, independently of the RTL. Its runs are the sustained
full-load workload, which prints ``FIGURE pixels_per_cycle`` and gives the
activity for power, idle, partial load, conflicts, random output
backpressure, register access with the counters, band edges and frame
corners, the directed cases of the design review, and the resets, each alone
and both together in mid-traffic.
