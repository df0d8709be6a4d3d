Run r19, ECO: port registers, margins and the held-wire route
==============================================================

Run r18's ECO layout failed sign-off on the port registers' window, on hold
at FF and on slew at SS (run r18's release record). Its clock step had
passed the routed base on, so the timing step moved no clock pin; it
repaired hold with 10 ps of margin and slew with 10% on the base's wires,
and then routed every signal net again, which moved the clock (latest
register 400.0 to 375.9 ps).

What run r18's layout showed
----------------------------

The 25 hold misses at FF were all scan paths, a flop's output straight
into the next flop's scan input, into capture lanes of strip 1. The worst::

  Startpoint: u_hist_in.beat[5]$_DFF_P_
  Endpoint: u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[0].first[13]$_DFF_P_
       2   11.8   74.6   60.5  233.7 v u_hist_in.beat[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                  78.7    8.9  242.6 v u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[0].first[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        275.5  275.5   clock network delay (propagated)      (capture)
                              -28.9   slack (VIOLATED)

The launching flop's clock arrived at 173.2 ps and the capturing flop's at
275.5 ps, behind one of the six lane gates whose gate wire took 60 ps
(run r19's clock-stage record). The path has no cell to swap, so no
threshold swap on the routed layout could mend it; it needs a buffer, and
more margin before a route that moves the clock.

The worst slew pin at SS, ``_088359_/A`` at 349.2 ps, is driven by a
capture flop (SDFHx1, the only scan flop) through 21.5 fF of wire.

Changes
-------

* The clock step passes the routed base on unless ``ECO_CLOCK_MOVES=1``:
  the clock stage builds the tree and the ECO repairs timing.
* The timing step lifts the leaf buffer of every port register later than
  the window less 15 ps after the mean, at SS and at FF, before its repair,
  and never to an estimate earlier than the window less 15 ps before the
  mean.
* Hold margin 20 ps (was 10), slew and capacitance margin 20% (was 10%).

Trials on run r18's routed base
-------------------------------

The timing step with these settings, stopped before its route
(``SXE_ECO_STOP=route``, 4 threads)::

  eco timing before: 719 port registers, 10 more than 47.05 ps from their clock's mean
  eco timing before: slow setup WNS      2.2 TNS        0.0  hold WNS    36.6 TNS      0.0 ps
  eco timing before: fast setup WNS    116.1 TNS        0.0  hold WNS    -8.6 TNS    -15.6 ps
  eco timing: 12 leaf buffers of late port registers lifted at the slow corner
  eco timing: 0 leaf buffers of late port registers lifted at the fast corner
  eco: 1536 cells added, 14 resized, 0 removed
  eco: 2979 nets to route again, 0 resized cells with new pin shapes
  eco timing before route: slow setup WNS     10.1 TNS        0.0  hold WNS    42.0 TNS      0.0 ps
  eco timing before route: fast setup WNS    116.1 TNS        0.0  hold WNS    20.0 TNS      0.0 ps

After the lifts no port register lay outside the window at SS or FF (the
latest +33.9 ps at SS, +33.5 ps at FF, the moved pins' new wires not yet
counted). A first trial without the early bound had lifted registers at
+33.6 ps to -48.5 ps (``u_hist_in.beat[8]`` and ``[10]`` ended at -58.0 ps),
which the bound now prevents.

The held-wire route
-------------------

``ECO_ROUTE=held`` (``flow/eco_hold.py``, ``flow/eco_scratch.tcl``) routes
the changed nets in a scratch design in which every other net's wires are
special wiring, and reads the routed nets back with ``read_def
-floorplan_initialize``, which gives wires to the nets that it names and
changes nothing else. Read back on run r18's final layout, three nets whose
wires had been removed came back at their lengths (3.22, 3.99 and
159.35 um) with their connections unchanged.

On the trial above the scratch design read in seconds (67,047 held nets,
3,195 to route), but the 0th detailed-route pass took 9 minutes at 19 GB on
4 threads and ended on 2,238 markers::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short                0    496      7    156      0      9      1      8      1     35
  eolKeepOut           0    753      0    145      0     34      0      3      0     15

Most lie on M2 and M3, where held wires cross the new cells' pins. The
trial was stopped in its 1st pass, since a second detailed route beside
the run r19 flow's would have run out of memory; a first trial had been
stopped at 19 GB for the same reason. The mode now releases every net
with a wire on M1 to M3 over a new cell before the scratch route; that has
not run yet. The ECO therefore keeps routing the whole block.

In the run r19 flow, routing the whole block
--------------------------------------------

Run r19's routed base (clock nets on M5 to M7, run r19's clock-stage
record) was built from an empty build folder; the ECO ran at commit
bc290cd with ``ECO_ROUTE=whole`` and ``ECO_LATE_LIFT=340`` (8 threads)::

  eco timing before: clk insertion min 219.2 mean 298.1 max 355.1 ps over 8140 registers
  eco timing before: 719 port registers, 0 more than 47.05 ps from their clock's mean
  eco timing before: slow setup WNS      2.2 TNS        0.0  hold WNS    33.8 TNS      0.0 ps
  eco timing before: fast setup WNS    116.6 TNS        0.0  hold WNS     0.3 TNS      0.0 ps
  eco timing: 5 leaf buffers of late port registers lifted at the slow corner
  eco timing: 13 leaf buffers of registers after 340 ps lifted
  eco timing lifted: clk insertion min 219.2 mean 297.6 max 338.9 ps over 8140 registers
  eco: 1331 cells added, 4 resized, 0 removed
  eco: 2609 nets to route again, 0 resized cells with new pin shapes
  eco: detailed route of the whole block took 2632 s          (peak 29.0 GB)
  eco timing after: slow setup WNS     -5.4 TNS       -9.2  hold WNS    23.0 TNS      0.0 ps
  eco timing after: fast setup WNS    117.6 TNS        0.0  hold WNS   -11.8 TNS    -20.4 ps
  eco timing after: 102 slew and 0 capacitance violations
  eco timing after: clk insertion min 212.2 mean 295.5 max 350.0 ps over 8140 registers
  eco timing after: 719 port registers, 7 more than 47.05 ps from their clock's mean

The routed base passed setup, hold and the port window; after the ECO's
repairs with 20 ps and 20% of margin and a route of every signal net,
setup, hold, slew and the window all missed again, by amounts of the same
order as the margins. A route of the whole block moves every wire, the
clock's too, and no margin that the repair can afford covers it. The run
was stopped before its views and sign-off. The ECO must route only what it
changes.

In the run r19 flow, routing only the changed nets
--------------------------------------------------

The same ECO with ``ECO_ROUTE=held`` (commit 177afe4) made the same repairs
(1,331 cells added, 4 resized, 2,609 changed nets) and then::

  eco_hold: 62349 nets held as special wiring, 7485 left to route, 4683 of them released around new cells
  eco: held-wire route pass 1 took 1919 s
  eco: held-wire route pass 1 left markers on 63 nets, 55 released: _001702_ _001849_ _004993_ ...
  eco_hold: 69612 nets held as special wiring, 222 left to route, 0 of them released around new cells

The first pass's scratch route (8 threads, ten iterations, peak 23 GB)
went 16,210, 3,539, 2,219, 834, 465, 239, 187, 126, 102 and 94 markers; its
report listed 76, many of them in the field unit's copy-gate area around
(175, 128) um, between lifted clock nets, scan enables and data nets. The
second pass routed the 55 released nets among held neighbours and went
1,409, 901, 648, 475, 346, 282 and 258 markers; it was stopped there. Later
passes now release every net that has a shape within 1 um of a marker of
the previous pass, on any layer (1,604 nets on this database), besides the
nets that the markers name.

The run again at commit bda2938, whose later passes release every net
within 1 um of a marker (8 threads)::

  eco_hold: 62349 nets held as special wiring, 7485 left to route, 4683 of them released around new cells
  eco: held-wire route pass 1 took 1986 s
  eco: held-wire route pass 1 left markers on 63 nets, 55 released: _001702_ _001849_ ...
  eco_hold: 68008 nets held as special wiring, 1826 left to route, 1604 of them released around new cells
  eco: held-wire route pass 2 took 1832 s
  eco: held-wire route pass 2 left markers on 85 nets, 69 released: _001507_ _001555_ ...
  eco_hold: 68586 nets held as special wiring, 1248 left to route, 1012 of them released around new cells

(The released counts of the second and third passes include the nets near
the markers.) The first pass repeated its earlier figures exactly. The
second went 9,008, 3,160, 2,607, 899, 605, 546, 507, 379, 276, 206 and 109
markers in ten iterations (28 minutes, peak 16.9 GB), still falling when
its iteration limit ended it; its report listed 109. The third pass,
without an iteration limit, went 7,376, 3,950, 3,497, 2,457, 2,093 and
1,973 markers in its first six iterations (about 18 minutes) and was
stopped there.

The repair had added 1,197 hold buffers for 1,096 endpoints with the 20 ps
margin, most of the markers lay in the field unit's dense copy-gate area,
and that margin was chosen to cover a route of the whole block, which the
held-wire route does not make: it moves only the changed nets' wires and
leaves the clock's in place. The margins are back to 10 ps of hold and 10%
of slew (commit c22452e), and the ECO ran again on the same base.


With 10 ps of hold margin and 10% of slew margin (commit c22452e, 8
threads)::

  eco timing: 5 leaf buffers of late port registers lifted at the slow corner
  eco timing: 13 leaf buffers of registers after 340 ps lifted
  eco timing lifted: clk insertion min 219.2 mean 297.6 max 338.9 ps over 8140 registers
  Found 45 endpoints with hold violations.
  Inserted 62 hold buffers.
  eco: 126 cells added, 4 resized, 0 removed
  eco: 256 nets to route again, 0 resized cells with new pin shapes
  eco_hold: 67492 nets held as special wiring, 1137 left to route, 708 of them released around new cells
  eco: held-wire route pass 1 took 837 s                      (peak 16.5 GB)
  eco: held-wire route pass 1 left markers on 2 nets, 2 released: _053627_ net11466
  eco_hold: 68399 nets held as special wiring, 230 left to route, 61 of them released around new cells
  eco: held-wire route pass 2 took 179 s                      (peak 4.7 GB)
  eco: held-wire route pass 2 clean, 1018 nets routed
  eco: 1018 nets routed again in 1233 s
  eco timing after: slow setup WNS     -6.2 TNS      -12.0  hold WNS    15.2 TNS      0.0 ps
  eco timing after: fast setup WNS    116.5 TNS        0.0  hold WNS   -14.6 TNS    -14.6 ps
  eco timing after: 0 slew and 0 capacitance violations
  eco timing after: clk insertion min 219.0 mean 298.1 max 345.9 ps over 8140 registers
  eco timing after: 719 port registers, 0 more than 47.05 ps from their clock's mean

The first pass went 2,926, 350, 183, 17, 12, 12, 7, 7, 7 and 7 markers; the
second 349, 46, 29 and 0. 1,018 of 69,834 nets have new wires, and no
other wire moved. On the ECO's own extraction ``clk`` insertion is
345.9 ps, under the 350 ps cap, every port register lies inside its window
(+30.4 ps at SS) and no pin misses the slew limit. Two misses are left:

* setup at SS, -6.2 ps, ``u_lanes.u_arbiter.stall`` to
  ``process_done`` (the routed base's worst path, +2.2 ps there): launch
  clock 303.3 ps, capture 234.6 ps, the stall net's fan-out tree of 80 and
  37 loads;
* hold at FF, -14.6 ps, one scan path from
  ``u_lanes.g_strip[1].g_bank[1].u_capture.g_lane[0].second[2]`` to the
  scan input of ``g_bank[2]...g_lane[0].first[28]`` (launch clock
  169.5 ps, capture 219.3 ps), a flop's output straight into the next
  scan input.

Both are of the size that a further timing round on this routed layout
mends with a few cells, and with the held-wire route such a round moves
nothing else. ``make eco`` runs one timing round so far; the timing step
now removes filler cells first, so that it can run on its own result.
These figures are the flow's own; the run had not reached its views and
sign-off when this record was written.

``signoff run --only frozen`` on that ECO layout (its own ``--out``, the
``[frozen]`` table of commit ba38179)::

  FAIL  frozen       6 of 7 items passed, 107 s
          fail clock_tree: 29 changes: clkbuf_2_0_0_u_lanes.g_strip[1].g_bank[3].u_capture.g_lane[2].lane_clk (removed), ... and 24 more

  cells_added 126, cells_removed 0, cells_resized 4, cells_moved 0, nets_rerouted 1008

Ports, pins, pin order, outline, logic and placement were kept, and
1,008 nets have new wires (run r18's whole-block route: 37,203). The clock
tree was not: the lifts leave buffers in place without a load, which the
check counts as removed from the tree. ``clock_tree`` is therefore no
longer in the ``[frozen]`` keep list, with that reason.

A second timing round
---------------------

The timing step ran again as a trial on the first round's result (its
``5_route.odb`` and ``eco_timing.spef`` in place of the routed base's,
commit ba38179, no port or late lifts asked for, 6 threads)::

  eco timing before: slow setup WNS     -6.2 TNS      -12.0  hold WNS    15.2 TNS      0.0 ps
  eco timing before: fast setup WNS    116.5 TNS        0.0  hold WNS   -14.6 TNS    -14.6 ps
  Found 3 endpoints with setup violations.
  Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
  Found 23 endpoints with hold violations.
  Inserted 24 hold buffers.
  eco: 24 cells added, 12 resized, 0 removed
  eco: 47 nets to route again, 0 resized cells with new pin shapes
  eco: held-wire route pass 1 took 586 s                      (peak 10.9 GB)
  eco: held-wire route pass 1 left markers on 2 nets, 2 released: _052316_ net11000
  eco: held-wire route pass 2 took 264 s
  eco: held-wire route pass 2 clean, 257 nets routed
  eco timing after: slow setup WNS      9.3 TNS        0.0  hold WNS    32.8 TNS      0.0 ps
  eco timing after: fast setup WNS    116.5 TNS        0.0  hold WNS     7.1 TNS      0.0 ps
  eco timing after: 0 slew and 0 capacitance violations
  eco timing after: clk insertion min 219.1 mean 298.1 max 346.0 ps over 8140 registers
  eco timing after: 719 port registers, 0 more than 47.05 ps from their clock's mean

The first pass went 773, 47, 26, 5, 5, 3, 3, 3, 3 and 3 markers, the second
259, 25, 3 and 0. On the flow's own extraction at SS and FF every target
of the ECO is met after two rounds: setup +9.3 ps, hold +7.1 ps, no slew
miss, ``clk`` insertion 346.0 ps and every port register inside its window.
TT was not timed in the flow, and sign-off has not judged this layout.
``make eco`` does not yet run the second round; that, its views and a
sign-off run are the next steps.

Sign-off of the first round's layout
------------------------------------

``make signoff`` at commit c22452e went on to the views and the whole
``signoff`` run on the first round's layout (one timing round, the
``[frozen]`` table still keeping the clock tree)::

  SIGNOFF FAIL sxe (not signed off): 23 passed; failed: frozen, routing, drc, clocks, electrical, rebuilt; open: slack; not applicable: antenna, levels, faults, record
  fail setup/func/SS: -0.006223 ns (at least 0), u_lanes.u_arbiter.stall$_DFF_P_/QN to u_lanes.u_arbiter.process_done$_SDFF_PP0_/D; 2 of 17604 endpoints miss
  fail hold/func/FF: -0.014581 ns (at least 0), ...second[2]$_DFF_P_/QN to ...first[28]$_DFF_P_/SI; 1 of 17604 endpoints miss
  fail hold/func/TT: -0.002164 ns (at least 0), the same path
  fail rules/Corner_Spacing/M2: 66 in .../routing/violations.txt: _000600_ and _000601_ at 129.120 84.879 um, ...
  fail rules/Corner_Spacing/M3: 181 ...
  fail rules/Corner_Spacing/M4: 2 ...
  fail rule/M2.S.6: 21 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (175.63, 126.26) in sxe, ...
  fail rule/M3.S.6: 79 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (183.52, 120.75) in sxe, ...
  fail clocks pending/*: nothing fails under the pending row sxe:clocks: remove the row
  fail electrical pending/*: nothing fails under the pending row sxe:electrical: remove the row
  fail clock_tree: 29 changes: ... (removed) ...
  fail views/sxe_slow.lib: 2183 entries differ from build/views/sxe_slow.lib (and typical, fast)

* ``clocks`` and ``electrical`` pass: every port register inside its
  window at every corner, clock-pin slew, and no slew, capacitance or
  fanout miss. They failed only because their pending rows, written for
  run r18, had nothing left to cover; the rows are gone.
* ``slack`` agrees with the flow's own figures at SS and FF, and adds hold
  -2.2 ps at TT on the same scan path.
* ``routing`` and ``drc`` fail on corner-to-corner spacing on M2 and M3
  (249 router markers, 100 deck markers on the 84 windows that the deck
  ran), most in the field unit's copy-gate area where the new wires meet
  held ones. The scratch route saw the held wires as special wiring and
  did not hold its new wires to corner spacing against them. This is a
  fault of the held-wire route as built, not yet mended; the remedy to try
  is a final pass in which both nets of each such pair are regular.
* ``frozen`` failed on the clock tree only (above); ``rebuilt`` on views
  that are still run r18's.
* ``make clock-report`` passed: ``clk`` 345.9 ps at SS and 247.2 ps at FF
  (cap 350 ps), ``ctl_clk`` 315.4 ps. ``x-check``, ``scan-check`` and
  ``cell-check`` passed (67,745 cells of the function, 1,305 spare, SLVT
  12.19%, 97.39% of flops gated with the spares).
* Cell area 9,635.8 um2, wire 511,220 um, power 67.36 mW.

The signoff run's report is not committed; ``runs/signoff.csv`` stays run
r18's, since that run was made with ``--record`` on a layout that is not a
release.

Corner-spacing markers of the held-wire route
---------------------------------------------

Cause
~~~~~

The router's own ``check_drc`` (``drt::check_drc``), run on the first
timing round's database with every wire a regular wire (8 threads, 134 s,
about 30 GB), reported 1,071 markers. 251 of them name two nets of which
one was routed again by the ECO, all but one of type ``Corner Spacing`` on
M2 to M4; signoff's ``routing`` check had listed 249 such pairs. The other
820 name one net, or two nets of the base that the ECO left alone (53
corner-spacing pairs among them); signoff's ``routing`` check listed none
of those, and the flow leaves them alone.

Of signoff's 249 corner-spacing pairs, 223 lie within 40 nm of a min-area
patch (a ``RECT`` in the net's routing) of one of the two nets. In the
first, at (131.679, 148.056) um on M3, the held net ``_000509_`` ends at
(131.670, 148.050) and the patch that the first pass gave ``net11902``
starts at (131.688, 148.058): 18 nm across and 8 nm up, against 20 nm of
corner spacing. Read back from the scratch design, the held wire had the
same shape as in the ECO's database (its ends, extensions and patches), so
the shapes were right and the scratch route's checks did not hold the new
wire's patch to corner spacing against special wiring. Neither pass's
marker report named the pair.

Attempts
~~~~~~~~

Each ran on run r19's layouts, on 8 threads, as a trial outside ``make``:

1. **Route the check's nets again in further held-wire passes.** After a
   clean pass the ECO runs the check, releases both nets of each marker
   (of a pair with a clock net only the other) and routes them in the
   next pass, now side by side as regular nets. On the second timing
   round (24 cells added; the ECO of commit 896c73c with
   ``ECO_CHECK_ROUNDS=5``)::

     eco: the router's check took 137 s, 1125 markers, 291 between a changed net and another
     eco: 414 nets of the router's check markers released
     eco: held-wire route pass 3 took 756 s
     eco: held-wire route pass 3 left markers on 4 nets, 4 released: _049899_ _053616_ net11202 net11465
     eco: held-wire route pass 4 took 242 s
     eco: held-wire route pass 4 clean, 733 nets routed
     eco: the router's check took 158 s, 1078 markers, 255 between a changed net and another

   Pass 3 went 2,604, 379, 193, 22, 11, 11, 7, 7, 7 and 7 markers, pass 4
   611, 94, 62 and 0. Only 82 of the 255 pairs were among the 291; the
   rest were new, between the new routes' patches and other held wires.
   Each cycle took about 20 minutes and removed about one marker in eight.
   The trial was stopped in the next pass. The flow keeps the check, and
   by default (``ECO_CHECK_ROUNDS=1``) only reports its markers.
2. **Hold the other nets as regular wires in the scratch design.** With
   the released nets unrouted, every other net kept its ``ROUTED`` wires
   and lost its guides after the global route. The first iteration took
   9.5 minutes (the special-wiring pass: about 2.5) and ended on 4,040
   markers, the second on 351, and the third stopped with
   ``[ERROR DRT-1231] Pin u_lanes.g_gather\[2\].u_gather.request_used\[0\]$_DFF_P_/SI
   does not have access point``. With ``FIXED`` instead of ``ROUTED``
   wires, the second round's first pass took 9.6 minutes for its first
   iteration (1,248 markers, against 773 in 2.5 minutes as special
   wiring) and was stopped in its second.
3. **Route the marked nets in the ECO's own database.** The nets of the
   check's markers lose their wires, the block is routed globally, every
   net that keeps its wires loses its guides, and the detailed router runs
   on the whole database, where every other wire is a regular wire. A
   first trial on the first round's layout (391 nets) went 3,678, 336,
   267, 226, 223, 223, 223 and 223 markers in eight iterations (10, 9 and
   then about 2 minutes each, 26 GB) and was stopped there for memory
   before it wrote its result. A second trial on the final layout of the
   run below (the 270 markers of its second round's check, 420 nets
   released, ``-droute_end_iter 5``) went 4,014, 363, 275, 231 and 231
   markers in 30.5 minutes; the 231 that the router kept are all
   ``Metal Spacing`` markers of two nets, none of them a released net,
   181 between two nets of the base and 50 with a net of an earlier
   round, most of them beside clock nets, which the router holds to their
   non-default spacing. The router's check on its result reported 812
   markers, of which 5 name a routed-again net (3 ``Corner Spacing``, 2
   ``Lef58EolKeepOut``), against 1,125 and 270 before (counted from its
   report by the same rule as the ECO's): the route cleared 267 of the 270
   corner-spacing markers. This is now the ECO's last step after the
   check (``flow/eco_marked.tcl``, ``ECO_MARKED_ITERATIONS``, 5).

   The step then ran inside the ECO as a trial (the second timing round on
   the first round's layout, ``ECO_MARKED_ITERATIONS=5``): the same 270
   markers, 395 nets released (of a marker with a clock net only the
   other), and the detailed route went 4,076, 368, 269, 230 and 230
   markers in about 32 minutes. Its splice then stopped the ECO::

     eco_hold: 7 nets to splice are not in .../eco_timing_2_held_2.marked.routed.def: s_axis_hist_tdata\[112\] ...

   DEF escapes brackets inside a name but not on a port's bus bit, and the
   splice had escaped every bracket of the names it looked for. It now
   compares names without escapes. On the final layout of the run below,
   with those 395 nets' wires replaced by the trial's (read by
   ``read_def -floorplan_initialize`` from the fixed splice), no net was
   left open and the router's check reported 843 markers, 4 of them with a
   routed-again net (3 ``Corner Spacing``, 1 ``Lef58EolKeepOut``). The
   step has not yet run through to the ECO's timing and a sign-off run.
4. **Caps at the held shapes' ends in the scratch design.** Each end of a
   held M2 or M3 shape (wires, patches and via pads) got a rectangle of
   its net reaching 20 nm past the end and 2 nm past each side, so that
   ordinary spacing to the cap would keep a new corner 20 nm from the held
   one. The second round's first pass then went 3,282, 1,675, 1,572 and
   1,209 markers in four iterations (without caps: 773, 47, 26 and 5): a
   cap bars a new wire from passing a held line end on the next track as
   well, which corner spacing allows. It was stopped there.

Attempts 1, 2 and 4 did not clear the markers in a time that suits an
ECO. Attempt 3, in the ECO's own database with the held-wire route's
result as the start, cleared all but 3 of 270 in half an hour. Until a
sign-off run judges a layout made that way, the held-wire route's
corner-spacing markers stay open in ``signoff/pending`` (``routing`` and
``drc``).

Two timing rounds in ``make eco``, and sign-off (commit 896c73c)
----------------------------------------------------------------

``make eco`` now runs the timing step again on its own result until setup,
hold, slew and the port window are met (``ECO_TIMING_ROUNDS``, 2), and
runs the router's check after each round's held-wire route
(``ECO_CHECK_ROUNDS=1``, report only). ``make signoff`` ran at commit
896c73c in run r19's build folder, from the routed base on (8 threads; the
base stages were up to date). The flow's own lines::

  eco clock: closed
  eco: 126 cells added, 4 resized, 0 removed                     (round 1)
  eco: held-wire route pass 1 took 755 s
  eco: held-wire route pass 1 left markers on 2 nets, 2 released: _053627_ net11466
  eco: held-wire route pass 2 took 164 s
  eco: held-wire route pass 2 clean, 1018 nets routed
  eco: the router's check took 145 s, 1071 markers, 230 between a changed net and another
  eco timing after: slow setup WNS     -6.2 TNS      -12.0  hold WNS    15.2 TNS      0.0 ps
  eco timing after: fast setup WNS    116.5 TNS        0.0  hold WNS   -14.6 TNS    -14.6 ps
  eco timing round 1: open: setup at slow, hold at fast
  eco: 24 cells added, 12 resized, 0 removed                     (round 2)
  eco: held-wire route pass 1 took 427 s
  eco: held-wire route pass 2 took 185 s
  eco: held-wire route pass 2 clean, 257 nets routed
  eco: the router's check took 133 s, 1125 markers, 270 between a changed net and another
  eco: 257 nets routed again in 891 s
  eco timing after: slow setup WNS      9.3 TNS        0.0  hold WNS    32.8 TNS      0.0 ps
  eco timing after: fast setup WNS    116.5 TNS        0.0  hold WNS     7.1 TNS      0.0 ps
  eco timing after: 0 slew and 0 capacitance violations
  eco timing round 2: closed

Both rounds repeated the trials' figures exactly. The signoff run::

  SIGNOFF FAIL sxe (not signed off): 26 passed; failed: slack, rebuilt, record; open: routing, drc; not applicable: antenna, levels, faults
  fail pending/*: nothing fails under the pending row sxe:slack: remove the row
  fail rules/Corner_Spacing/M2: 74 in .../routing/violations.txt: _000292_ and _054187_ at 130.056 83.565 um, ...
  fail rules/Corner_Spacing/M3: 224 in .../routing/violations.txt: _000509_ and net11902 at 131.679 148.056 um, ...
  fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: ...
  fail rule/M2.S.6: 26 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
  fail rule/M3.S.6: 94 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  fail views/sxe_slow.lib: 2182 entries differ from build/views/sxe_slow.lib (and typical, fast)
  fail hold_slack_ns: 0.007116, recorded as -0.028899 (within 0.0188)
  cells_added 150, cells_removed 0, cells_resized 16, cells_moved 0, nets_rerouted 1236

* ``slack`` passes every item: setup +9.3 ps at SS, hold +7.1 ps at FF and
  +22.7 ps at TT. It failed only on its pending row, which is removed.
* ``clocks``, ``electrical``, ``frozen`` (ports, pins, pin order, outline,
  logic and placement kept; 1,236 nets rerouted, no cell moved) and every
  other check pass, apart from the three below.
* ``routing`` and ``drc`` stay open on the held-wire route's corner-spacing
  markers (300 router markers; 120 deck markers on the 84 windows that the
  deck ran), the cause and attempts above.
* ``rebuilt`` compared run r18's committed views with this layout's; the
  views of this run are now committed. ``record`` compared run r18's
  ``runs/signoff.csv``, which a ``--record`` run at a release commit
  replaces.
* The project checks: ``make clock-report`` passed (``clk`` 346.0 ps at SS
  and 247.3 ps at FF, cap 350 ps; ``ctl_clk`` 315.4 ps, cap 420 ps);
  ``x-check``, ``scan-check``, ``cell-check`` (SLVT 12.21%, 98.43% of the
  function's flops gated, 97.39% with the spares), ``power-check`` and
  ``floorplan-check`` passed. ``make signoff`` ended ``make signoff:
  FAIL`` on the signoff verdict.
* Cell area 9,637.5 um2, wire 510,825 um, 300 router markers, power
  67.36 mW, IR drop 2.36%.

The final layout, cells only, each spare cluster framed, from this run
(``make final-picture``):

.. image:: r19_final.png

Against run r17, the signed-off release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - run r17 (release 1.1)
     - run r19, this run
   * - ``clk`` insertion at SS, final layout
     - 340.8 ps after the ECO's clock moves (394.4 ps on its routed base)
     - 346.0 ps (routed base: 355.1 ps)
   * - setup at SS
     - +6.7 ps
     - +9.3 ps
   * - hold at FF
     - +8.3 ps
     - +7.1 ps
   * - nets given new wires by the ECO
     - 68,008 (every signal net, twice)
     - 1,236
   * - ECO run time (timing step)
     - two detailed routes of 34 minutes and 28 GB each
     - two rounds of about 21 and 15 minutes, scratch routes of at most 16.5 GB, the router's check about 30 GB
   * - router markers
     - 0
     - 300 corner-spacing (open)
