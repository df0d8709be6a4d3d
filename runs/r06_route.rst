Run r06: clock tree and routing on the select stage
===================================================

The RTL of commit 484dce3 (the field unit's select stage, as placed in run
r04) was copied into the flow's work area and taken through placement with
``make place FLOW_WORK=build/flow-be2
DESIGN_JSON=build/flow-be2/src/design.json`` on 4 threads, while run r05 still
held 8, and then on with ``make final`` on 8 threads. The clock tree used the
settings that run r05 found: the ``ctl_clk`` delay buffers, a ``BUFx24`` root
and the gates clustered 16 at a time within 80 um. The outline, 246.24 by
153.36 um, and the placed slack agree with run r04.

Clock tree
----------

The stall registers went beside the gates they enable, and the SRAM clock pins
came off their nets for the tree and back on after it::

  [INFO FLW-0952] u_lanes.u_arbiter.stall$_DFF_P_                18 gates, moved   24.1 um to  132.68   87.61
  [INFO FLW-0955] cts: 9 SRAM clock pins off their nets until the tree is built
  [INFO FLW-0961] cts: 9 SRAM clock pins joined to their gated clocks
  [INFO FLW-0973] clock balance: 7 delay buffers on ctl_clk, clk 482.1 ps, ctl_clk 479.8 ps
  cts before repair: slow setup WNS   -104.6 TNS    -4391.1  hold WNS   -86.4 TNS  -9461.8 ps
  cts before repair: fast setup WNS    119.0 TNS        0.0  hold WNS   -60.9 TNS -12935.7 ps
  [INFO RSZ-0032] Inserted 4822 hold buffers.
  cts after repair: slow setup WNS    -25.7 TNS      -88.3  hold WNS    18.1 TNS      0.0 ps
  cts after repair: fast setup WNS    120.8 TNS        0.0  hold WNS    14.4 TNS      0.0 ps

The worst setup path after the tree loses more to skew than it misses by.
Its launch register is clocked 106 ps after its capture register, 33 ps of
which come back as reconvergence pessimism::

  498.18  498.18   clock network delay (propagated)
  ...
  392.19 1333.19   clock network delay (propagated)
   33.35 1336.54   clock reconvergence pessimism
  -25.72   slack (VIOLATED)

Global route
------------

Global routing converged without overflow. Repair at global route took
9 minutes, added 606 hold buffers and left setup worse than after the tree::

  Total          4576041        880495           19.24%             0 /  0 /  0
  [INFO ANT-0002] Found 0 net violations.
  global route: slow setup WNS    -58.7 TNS     -484.2  hold WNS    28.3 TNS      0.0 ps
  global route: fast setup WNS    119.0 TNS        0.0  hold WNS     1.4 TNS      0.0 ps

The antenna check after repair took 12 minutes to find nothing, since the
kit's LEFs hold no antenna rules. The detailed-route stage would have run the
check three more times, so it was stopped a minute in, antenna repair was
switched off in the flow settings, and the stage was started again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Setup TNS, slow (ps)
     - Hold WNS, slow and fast (ps)
     - Overflow
   * - Placement, ideal clocks (run r04)
     - -29.9
     - -221
     - -7.8
     -
   * - Clock tree, before repair
     - -104.6
     - -4,391
     - -86.4 and -60.9
     -
   * - Clock tree, after repair
     - -25.7
     - -88
     - 18.1 and 14.4
     -
   * - Global route, after repair
     - -58.7
     - -484
     - 28.3 and 1.4
     - 0

Detailed route
--------------

The first pass of the detailed router took 18.5 minutes and left 21,069
violations, which is the usual start on this kit::

  [INFO DRT-0199]   Number of violations = 21069.

Not yet known
-------------

Fill, the final database, the clock report, the views and the whole sign-off
run were to follow in the same work area, and none of them ran.

Detailed route
--------------

The detailed router's first pass left 21,069 violations, and the run was
stopped 30% into the first repair pass, at 15,299 violations and 25 GB::

  [INFO DRT-0199]   Number of violations = 21069.
      Completing 30% with 15299 violations.
      elapsed time = 00:08:06, memory = 25266.31 (MB).

So this run has no routed database, GDS or sign-off figures. Its RTL also
predates the filter and gather changes of run r07, so the next route starts
from that RTL.
