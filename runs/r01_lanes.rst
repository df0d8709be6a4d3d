Run r01: first synthesis and the lane count
===========================================

The first synthesis of the full RTL sets ``LANES``, which the specification
allows from 3 to 6, to the value whose cell count comes nearest the planned
50,000 standard cells. Both runs used the flow's synthesis settings
(``make synth``: Yosys with ``-noabc``, no adder map, RVT then LVT and SLVT,
the slow corner, ``DFFHQx4`` kept out), on the same RTL with only ``LANES``
changed in the package.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``LANES``
     - Cells
     - Cell area (um2)
     - Sequential area (um2)
     - Total with macros (um2)
   * - 4
     - 81,416
     - 9,702
     - 2,520
     - 21,296
   * - 3
     - 66,488
     - 7,937
     - 2,183
     - 19,531

From ``synth_stat.txt`` of each run::

   LANES 4:  81416 2.13E+04 cells    Chip area for module '\sxe': 21295.824660
   LANES 3:  66488 1.95E+04 cells    Chip area for module '\sxe': 19531.105200

Three lanes come nearer 50,000 cells, so ``LANES`` is 3. The lane pipe
dominates the count: its eight bilinear filters hold about 60% of its cells
and its bank captures about 25%, and both scale with the lanes. At three
lanes the testbench's workload sustains 2.14 output pixels a cycle, against
the specification's 1.6, because a row is 86 groups of three pixels and each
group is two items.

Not checked here: timing, which the placed runs judge, and five or six lanes,
which would only move further from the planned size.
