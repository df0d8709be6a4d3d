Run r05: first clock tree
=========================

The RTL of commit 68d6ce7 (three lanes) was copied into the flow's work area
and taken through placement again with ``make final
FLOW_WORK=build/flow-be DESIGN_JSON=build/flow-be/src/design.json`` on 8
threads, so that edits to the working tree could not reach the run. Placement
gave the same outline and cell count as run r03. The first attempt was
stopped in timing repair after the clock tree, because the tree itself was
wrong. The tree was rebuilt in scratch sessions from ``3_place.odb`` to find
the fixes below, and a second attempt with them reached global routing.

What the tree builder did
-------------------------

The tree builder splits each clock root into a tree for "macros" and one for
registers. On ``clk`` it took the 176 clock gates as macro sinks and gave the
119 free registers their own tree::

  [INFO CTS-0011]  Clock net "clk" for macros has 176 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 119 sinks.
  [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 168.
  [INFO CTS-0098] Clock net "clk"
  [INFO CTS-0101]  Average sink wire length 188.32 um
  [INFO CTS-0102]  Path depth 4 - 4

``ctl_clk`` has its own port and only 122 registers, so its tree was two
buffers deep, while ``clk`` reached its registers through the port wire, four
buffer levels, delay buffers for balance, the gate and two or three levels
below it. The two clocks form one timing domain, so every path between them
carried the difference. The worst hold path ran from a configuration register
to its copy on ``clk``::

  185.70 ^ u_axil_regs.fraction[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  ...
  456.82 ^ u_band_control.fraction[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
 -187.12   slack (VIOLATED)

The SRAM clock pins were off their nets while the tree was built, as planned,
and their gates were then balanced as leaves of the gate tree. One SRAM clock
arrived at 612 ps, the latest pin of the block.

Fixes
-----

* ``flow/clock_balance.tcl`` puts ``BUFx4_ASAP7_75t_R`` delay buffers in front
  of the ``ctl_clk`` tree, next to its port, until the mean register arrivals
  of both clocks agree within half a buffer. Seven buffers were needed.
* The root buffer is ``BUFx24_ASAP7_75t_R``, and the gates are clustered 16 at
  a time within 80 um (``CTS_ARGS``).
* ``-no_insertion_delay`` was tried as well. It took the gates' arrival from
  369 to 322 ps, but skew at the registers rose to 231 ps and hold TNS
  doubled, so it was not kept.

Figures before repair, slow corner for setup, both corners for hold, from the
scratch sessions with the constraints read again after the tree:

.. list-table::
   :header-rows: 1

   * - Item
     - Stock clustering
     - Balanced, BUFx24 root, 16 gates in 80 um
     - Same, no insertion delay
   * - ``clk`` arrival at registers, min, mean, max (ps)
     - 440, 503, 612
     - 425, 484, 533
     - 307, 465, 538
   * - ``ctl_clk`` arrival at registers, mean (ps)
     - 224
     - 482
     - 462
   * - Clock gates' CLK arrival, median (ps)
     - 415
     - 369
     - 322
   * - Setup WNS, slow (ps)
     - -247.9
     - -255.8
     - -142.0
   * - Hold WNS, slow and fast (ps)
     - -187.1 and -119.7
     - -75.2 and -55.5
     - -130.4 and -86.9
   * - Hold TNS, fast (ps)
     - -13,706
     - -13,177
     - -18,737

Second attempt
--------------

With the fixes, repair after the tree met hold at both corners and left the
field unit's stage as the only setup failure::

  [INFO FLW-0973] clock balance: 7 delay buffers on ctl_clk, clk 483.6 ps, ctl_clk 476.6 ps
  [INFO RSZ-0046] Found 3379 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5189 hold buffers.
  cts after repair: slow setup WNS   -227.2 TNS   -41238.2  hold WNS    24.2 TNS      0.0 ps
  cts after repair: fast setup WNS    113.3 TNS        0.0  hold WNS    12.7 TNS      0.0 ps

Global routing converged without overflow after nine extra iterations, with
M2 and M3 at 31% and 30% of their resources::

  Total          4710631        924086           19.62%             0 /  0 /  0

Repair at global route then ran for 13 minutes over 3,280 moves without
moving the worst slack from -207.3 ps, all on the field unit's interpolation
registers. By then commit 1ad37a1 had split that stage in the RTL, so the run
was stopped there, and run r06 takes the new RTL with these settings.

Open
----

Insertion delay stays far over the cap of 350 ps on ``clk`` (420 ps on
``ctl_clk``). About 250 ps of it is spent before the gates: the port wire
(50 to 60 ps, since the constraints drive the port with a ``BUFx4``), the root
buffer and three or four levels of RVT ``BUFx12`` across a 250 um core. Every
gated group then adds the gate and two or three levels, because the registers
of one group are spread over 70 um or more (a capture lane's 60 registers
averaged 71 um of sink wire). The setup WNS before repair is the field unit's
interpolation stage, which the RTL still has to split.
