SXE interface
=============

This page gives every port and register of ``sxe`` and what you see at them,
fully enough to verify the block from outside. The function behind them is
in the specification.

Ports
-----

All ports are on ``clk`` except the AXI4-Lite slave, which is on ``ctl_clk``.
Every input is captured in a flop next to its pin, and every output comes from
a flop next to its pin, except that each ready output is forced low while the
reset of its domain is low at the port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``ctl_clk``
     - in
     - 1
     - register clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - register reset, active low, synchronous to ``ctl_clk``
   * - ``s_axis_left_tdata``
     - in
     - 128
     - left-eye frame beat
   * - ``s_axis_left_tvalid``, ``_tready``, ``_tlast``, ``_tuser``
     - in, out, in, in
     - 1 each
     - AXI4-Stream handshake, band end (not read), frame start, on a frame's
       first beat only
   * - ``s_axis_hist_*``
     - as left
     - as left
     - history beat, previous right-eye output
   * - ``s_axis_field_tdata``
     - in
     - 64
     - field beat, one tile in bits 33:0
   * - ``s_axis_field_tvalid``, ``_tready``, ``_tlast``, ``_tuser``
     - in, out, in, in
     - 1 each
     - as left
   * - ``m_axis_left_tdata``
     - out
     - 128
     - left-eye output beat
   * - ``m_axis_left_tvalid``, ``_tready``, ``_tlast``, ``_tuser``
     - out, in, out, out
     - 1 each
     - handshake, last beat of a band, first beat of a frame
   * - ``m_axis_right_*``
     - as left
     - as left
     - right-eye output
   * - ``s_axil_awaddr``, ``_awvalid``, ``_awready``
     - in, in, out
     - 12, 1, 1
     - write address
   * - ``s_axil_wdata``, ``_wstrb``, ``_wvalid``, ``_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data and byte strobes
   * - ``s_axil_bresp``, ``_bvalid``, ``_bready``
     - out, out, in
     - 2, 1, 1
     - write response
   * - ``s_axil_araddr``, ``_arvalid``, ``_arready``
     - in, in, out
     - 12, 1, 1
     - read address
   * - ``s_axil_rdata``, ``_rresp``, ``_rvalid``, ``_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data and response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - chain outputs, tied low in the RTL

A transfer takes place in a cycle in which ``tvalid`` and ``tready`` are both
high at the port. The engine never makes ``tvalid`` depend on ``tready``, and
once it raises ``tvalid`` it keeps the beat unchanged until the transfer.
Sources and sinks may hold ``tvalid`` or ``tready`` low for any number of
cycles.

Input streams
~~~~~~~~~~~~~

``tready`` of an input stream is high in the load phase until the stream has
taken its band's beats (1,024 frame beats or 136 field beats). It may also be
low for single cycles inside the load phase. Input ``tlast`` is not read.

After a core reset the three streams realign on one frame, the agreed frame.
Each stream discards beats in the load phase until the first beat of the
agreed frame, takes it as beat 0 of the frame's first band, and then holds
``tready`` low until the other two streams have taken theirs. If ``rst_n``
comes while some but not all of the streams have taken that beat, the agreed
frame stays. Otherwise it becomes the first frame whose first beat none of
the streams had taken before the reset. No input is ready outside the load
phase, so while ``ENABLE`` is clear after a reset the sources wait. Sources
may run on through the reset from any point of their frames, and there is no
limit on how many core resets come or how close together, or on how long a
source stalls: the streams always realign on one frame, and a source that
sends nothing only holds the other two at the agreed frame's first beat.
When both resets assert together the engine forgets which frame starts each
stream has taken, so each stream starts on its next beat with ``tuser``: the
sources must then restart at a frame start, or run on from a point at which
every stream has taken the same frames' first beats.

Output streams
~~~~~~~~~~~~~~

Each output stream carries 1,024 beats a band in raster order, four pixels a
beat. ``tlast`` is set on the last beat of every band and ``tuser`` on the
first beat of the first band of a frame. Bits 127:120 of ``tdata`` are zero.
A sink may hold ``tready`` low for any time. The engine stops taking new
items while either output FIFO is nearly full, and no beat is lost,
duplicated or reordered.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address. Every register is 32 bits
wide and word-aligned. Reserved bits read 0 and ignore writes. ``WSTRB``
selects the bytes written.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 15 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``ENABLE``: the engine starts a frame only when set
   * - 0x004
     - ``FRAME_SIZE``
     - RW
     - 0x00A0_000A
     - bits 7:0 ``WIDTH_BANDS``, bits 23:16 ``HEIGHT_BANDS``, band columns
       and band rows of a frame, 0 meaning 256
   * - 0x008
     - ``FRACTION``
     - RW
     - 0x0000_0000
     - bits 7:0 display-time fraction ``f``, in 1/256
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x0000_0040
     - bits 9:0 occlusion threshold ``T``, in 1/16 pixel
   * - 0x010
     - ``STATUS``
     - RO
     - 0 while ``rst_n`` is low, 0x0000_0004 after it
     - bit 0 ``LOADING`` (the load phase), bit 1 ``PROCESSING`` (the process
       phase, from the cycle after every stream holds its band until the
       band's last item has issued its reads), bit 2 ``RESYNC`` (set from
       the end of ``rst_n`` until every input stream has taken the first
       beat of the frame that they realign on), bit 3 ``RUNNING`` (the
       working copy of ``ENABLE``)
   * - 0x014
     - ``BUILD``
     - RO
     - ``LANES``
     - bits 3:0 ``LANES``
   * - 0x020
     - ``BAND_COUNT``
     - RO
     - 0
     - bands whose reads have all been issued
   * - 0x024
     - ``STALL_COUNT``
     - RO
     - 0
     - cycles in which the stall was set
   * - 0x028
     - ``CONFLICT_COUNT``
     - RO
     - 0
     - items with a bank conflict
   * - 0x02C
     - ``OCCLUDED_COUNT``
     - RO
     - 0
     - output pixels that took the history sample

The four counters are 32 bits wide, wrap at the top, count on ``clk`` so that
no event between two ``ctl_clk`` edges is missed, and are cleared only by the
core reset. ``STATUS`` and the counters read 0 while ``rst_n`` is low. Reset
values of the RW registers are set by ``ctl_rst_n``.

A read of an address that is not in the table returns ``SLVERR`` and data 0. A
write to such an address or to a read-only register returns ``SLVERR`` and
changes nothing. Every other access returns ``OKAY``.

Handshake of the register interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave has one write and one read in progress at most. It accepts a write
when both ``AWVALID`` and ``WVALID`` are high, taking address and data in the
same cycle, and then holds ``BVALID`` until ``BREADY``. It accepts a read when
``ARVALID`` is high and no read response is waiting, and then holds
``RVALID`` until ``RREADY``. A master may present address and data in either
order and keep them until they are taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Lanes of one item on one SRAM bank, distinct addresses
     - served lowest lane first, one address a cycle, the pipe above the
       SRAMs held meanwhile. The output is the same in every order.
   * - Lanes of one item on one bank and address
     - one read serves them all, no conflict
   * - Both eyes of one group on one word
     - the items are arbitrated one after the other, left eye first. No
       write happens during processing, so both read the same data.
   * - Write and read of one register accepted in the same cycle
     - the read returns the value before the write
   * - Read of a register accepted after a write to it was accepted, before
       ``BVALID``
     - the read returns the written value
   * - Configuration write during a frame
     - takes effect from the next frame
   * - Counter read in the cycle that the counter changes
     - returns the value before the change
   * - Input beat offered in the cycle that ``rst_n`` asserts
     - not taken, since ``tready`` is low
   * - Input beat offered in the first cycle after ``rst_n`` ends
     - not taken in that cycle, since ``tready`` is still low. The stream
       takes it in the load phase, and discards it unless it is the first
       beat of the frame that the streams realign on.
   * - Output beat pending when ``rst_n`` asserts
     - taken in that cycle if ``tready`` is high. Otherwise ``tvalid`` falls
       in the next cycle and the beat is lost.
   * - AXI4-Lite request while ``ctl_rst_n`` is low
     - not accepted, since the ready outputs are low
   * - AXI4-Lite request in the first cycle after ``ctl_rst_n`` ends
     - accepted in that cycle or a later one, and answered normally
