Run r09: where the clock insertion delay goes
=============================================

Runs r05 and r06 left clock insertion near 480 ps on ``clk`` against the cap
of 350 ps. This study rebuilt the tree in scratch sessions from the placed
database of run r08 (commit 1ff23a2) with ``flow/cts_prepare.tcl`` and the
tree builder's settings of the flow, then read the arrival at every scan
flop's clock pin with placement-estimated wires at the slow corner. Two
settings were compared, and the clock path of the flop nearest the mean was
expanded.

.. list-table::
   :header-rows: 1

   * - Tree builder settings
     - ``clk`` arrival, mean and max (ps)
   * - flow settings: BUFx12 tree, BUFx24 root, gates clustered 16 within 80 um
     - 494.9 and 560.3
   * - BUFx16f and BUFx24, 24 sinks within 40 um, gates 32 within 140 um
     - 509.2 and 588.6

Stronger buffers and larger clusters made the tree slower, so the cause is
not the drive strength. The expanded path of a flop at the mean arrival::

     clock source latency                            0.00
     port wire to the root (BUFx4 driver)           about 70
   ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_R)     72.47  142.19
   ^ clkbuf_1_1__f_clk/Y (BUFx24_ASAP7_75t_R) 47.03  189.22
   ^ delaybuf_7_clk/Y (BUFx24_ASAP7_75t_R)   45.96  235.18
   ^ delaybuf_6_clk/Y (BUFx24_ASAP7_75t_R)   42.24  277.42
   ^ clkbuf_leaf_7_clk/Y (BUFx12_ASAP7_75t_R) 63.09  340.51
   ^ u_left_out...u_carry_gate.u_icg/GCLK    50.01  390.52
   ^ clkbuf_0_u_left_out...carry_clk/Y       49.44  439.96
   ^ clkbuf_3_2__f_u_left_out...carry_clk/Y  48.53  488.48
   ^ u_left_out.gen_carry.carry_count[0]/CLK         491.81

The delay splits into four parts:

* About 70 ps from the port to the root buffer, because the constraints
  drive ``clk`` with a ``BUFx4`` and the root sits away from the pin.
* 88 ps of delay buffers. The tree builder inserted 30 of them on ``clk``
  (``CTS-0036``) to balance the gated branches against the deepest one.
* The root, one trunk level and a leaf buffer ahead of the gate, 183 ps, and
  the gate itself, 50 ps.
* Two buffer levels below each gate, about 98 ps, because an ``ICGx1``
  drives one buffer and a group's flops are spread over 70 um or more.

The cap cannot be met by the tree builder's settings. It needs a designed
structure: a root buffer at the pin, a trunk of two levels to the gates with
no balancing buffers, gates of higher drive (``ICGx4`` or more) that drive
their flops directly or through one level, and gated groups placed compactly,
for example by placing each group's flops near its gate before the tree. The
skew that balancing now removes must then come from that placement. This is
the next work on the clock.

Unchecked: routed parasitics, the fast corner, and ``ctl_clk``, which the
flow delays to meet ``clk``.
