Run r13: timing ECO that keeps the routed wires
===============================================

Run r10's timing ECO inserted its hold buffers but was stopped in its
detailed route: track assignment reported ``Done with 284260 vertical
wires``, the first pass reached 1,357,252 markers at 60% and the session
held 30 GB. This run found why, changed ``flow/eco.tcl`` so that only the
changed nets are routed, and ran it on a copy of run r10's work area with
the commands of the ``eco`` recipe (``make eco`` itself would have rebuilt
``final``), on 4 threads, with the Makefile's margins of 5 ps for setup and
10 ps for hold. The scripts were those of commit 16d9498 with the new
``flow/eco.tcl``.

Cause
-----

Every net of the routed database still carries its global-route guides
(68,279 nets). ``detailed_route`` reads the guides of every net
(``GuideProcessor::readGuides``), lays a track on each of them whether the
net is wired or not (``FlexTAWorker::initIroutes``) and takes the first
pass's boundary pins from those tracks (``FlexDR::initGCell2BoundaryPin``).
A route of the unchanged database showed the same 284,014 vertical wires as
run r10's own route, and 15.4 GB within five minutes of its first pass.

Clearing the guides of the untouched nets cut track assignment to 1,232
guides and 592 vertical wires, but the first pass still grew to 13.5 GB at
10% and 16.9 GB four minutes in, and was stopped. In its incremental mode
the router still loads every wired net of a tile as a net of that tile
(``FlexDRWorker::initNets`` calls ``initNets_searchRepair`` in that mode),
and skips a tile only when it holds no net (``FlexDRWorker::init``). A
routed block therefore costs a whole route's memory whatever the change.

Fix
---

After the repair and legalization, the ECO now:

* routes again the nets of new, resized and moved cells, the nets whose
  pins changed, and the nets whose wires the incremental global route
  removed (``m_axis_right_tready`` lost its wire there and was left
  unrouted in two trials);
* clears the guides of every other net;
* copies each untouched wire into a special net of its own without pins
  and detaches the wire, so that the router sees it as fixed shapes and
  loads no tile for it; the wires go back on their nets after the route;
* routes again from its guides each short net with M1 or M2 wire over a
  changed cell, since held there such wires left two shorts against new
  pins;
* reads the flow's own SPEF for the figures before, because an extraction
  would drop the router's patches from the wires that it keeps.

The ECO log::

  eco before: slow setup WNS      1.0 TNS        0.0  hold WNS    16.7 TNS      0.0 ps
  eco before: fast setup WNS    115.3 TNS        0.0  hold WNS   -11.8 TNS    -19.3 ps
  [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
  [INFO RSZ-0032] Inserted 15 hold buffers.
  [INFO FLW-0991] eco: 92 new or resized cells, 190 nets to route again, 1 of them unwired by the global route
  [INFO FLW-0993] eco: 68079 wires held as 1234566 fixed shapes, 98 nets over the changed cells routed again
  [INFO DRT-0157] Number of guides:     2432
  [INFO DRT-0184] Done with 1104 vertical wires in 9 frboxes and 779 horizontal wires in 6 frboxes.
  markers after each pass: 140, 16, 9, 6, 6, 0
  [INFO FLW-0995] eco: 0 markers left, 0 of them on held wires
  eco after: slow setup WNS      7.3 TNS        0.0  hold WNS    16.7 TNS      0.0 ps
  eco after: fast setup WNS    115.3 TNS        0.0  hold WNS      8.6 TNS      0.0 ps

The hold repair left 88 new cells, of which it reported the last 15. The
final stages of the ECO variant (``FLOW_VARIANT=eco do-finish do-gds``)
then reported::

  final: slow setup WNS      7.3 TNS        0.0  hold WNS    31.1 TNS      0.0 ps
  final: fast setup WNS    115.3 TNS        0.0  hold WNS     10.0 TNS      0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 flow (before)
     - r10 ECO (stopped)
     - r13 ECO
   * - Setup WNS, slow (final report)
     - +1.0 ps
     - no result
     - +7.3 ps
   * - Hold WNS and TNS, fast (final report)
     - -11.8 and -19.3 ps (4 endpoints)
     - no result
     - +10.0 and 0 ps
   * - Hold WNS, slow (final report)
     - 31.1 ps
     - no result
     - 31.1 ps
   * - Cells changed, nets routed again
     -
     - 88, 176
     - 92, 288
   * - Detailed route
     -
     - 1,357,252 markers at 60% of pass 0
     - six passes, 0 markers, 1,868 um of new wire
   * - ECO time and peak memory
     -
     - stopped, 30 GB
     - 15 min 29 s (pin access 5 min 5 s, route 7 min 21 s), 13.7 GB
   * - Fill, final report and GDS
     -
     -
     - 4 min 24 s, 3.2 GB

Trials and what went unchecked
------------------------------

Before the fix worked, these trials failed on the same database:

* a held net kept special with its own pins crashed the router when it
  wrote the access points back (signal 11 in ``dbITerm::setAccessPoint``);
* all held wires in one special net made each pass take 13.6 minutes;
* wires left on their nets over the changed cells, with the rest held,
  passed 16 GB when 180 nets stayed, and stopped the route with DRT-0206
  (broken nets) when only the 98 short ones stayed;
* a second ``detailed_route`` in the same session, to route again the nets
  of two shorts against held wires, stopped with DRT-0206 as well.

Those trials still extracted before the repair, which drops the router's
patches from the wires that stay, so the DRT-0206 stops may have come from
that rather than from the wires being kept.

Not checked: sign-off (DRC, LVS, antennas, slew and the whole timing
set) has not been run on the ECO layout, and the router's own check is the
only DRC figure here. The untouched nets keep no guides in the ECO
database. The DRT-1231 branch (a pin without access point, whose net is
then routed again in the same session) did not occur and is untested.

Not kept
--------

While this run was under way, the flow's ECO was changed to remove every
signal wire after the repair and route the block again from its guides
(commits 2e52cb8 and 16d9498), which run r16 took. This run's script, which
holds the untouched wires as fixed shapes and routes only the changed nets,
is not in the repository. Its layout has not been through ``signoff``.
