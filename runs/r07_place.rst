Run r07: placement with copied fractions and an early tile decode
=================================================================

Run r04 placed at -29.9 ps, and the clock tree and global route of run r06
took the same paths to -58.7 ps. Two causes were left, both fan-out at the
start of a stage:

* In every bilinear filter one fraction bit drove the select inputs of all
  three channels and both rows, 60 loads behind two placement buffers, about
  100 ps before the adder tree. Each channel and row now has its own copy of
  the horizontal fraction, and each channel its own vertical fraction.
* In the gather the sample position register drove the 64-way select of the
  disparity copy through three buffers, then the threshold compare. The
  gather now registers a one-hot tile select beside the positions.

This run took commit be2c68a from synthesis through detailed placement with
``make place`` on 8 threads, in a clean worktree.

.. image:: r07_place.png

.. list-table::
   :header-rows: 1

   * - Item
     - r04
     - r07
   * - Synthesized cells
     - 61,905
     - 60,331
   * - Flops
     - 7,806
     - 8,166
   * - Utilization, placed
     - 53.3%
     - 53.3%
   * - SLVT share, placed
     - 9.7%
     - 9.4%
   * - Longest of 32 scan chains
     - 248
     - 260
   * - Setup WNS and TNS at SS, ideal clocks
     - -29.9 and -221 ps
     - -0.2 and -0.2 ps
   * - Hold WNS, ideal clocks
     - -7.8 ps
     - -7.1 ps

``make place-timing`` printed::

  worst slack max -0.22
  tns max -0.22
  u_lanes.g_lane[1].g_filter[0].u_bilinear.result[29]$_DFF_P_/D  859.96  860.18  -0.22 (VIOLATED)

One endpoint misses, by 0.2 ps, in a filter's vertical stage. The outline
does not move, because the added flops are offset by fewer logic cells.

Unchecked: the clock tree, routing and sign-off did not run on this
database.
