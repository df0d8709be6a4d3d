Runs
====

Slack is at the slow corner with ideal clocks, derates and uncertainty, from
``make place-timing``, and hold over both corners. Figures that pass through
the SRAM views are estimates, because those views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_lanes.rst>`_ (four and three lanes)
     - synthesis
     -
     -
     -
     -
     -
     - 21,296 and 19,531
   * - `r02 <r02_place_lanes4.rst>`_ (four lanes)
     - detailed placement
     - -114.8
     - -12,038
     - -5.2
     - not routed
     - not routed
     - 22,762
   * - `r03 <r03_place.rst>`_ (three lanes)
     - detailed placement
     - -121.8
     - -14,103
     - -4.2
     - not routed
     - not routed
     - 20,917
   * - `r04 <r04_place.rst>`_ (three lanes, select stage)
     - detailed placement
     - -29.9
     - -221
     - -7.8
     - not routed
     - not routed
     - 20,130
