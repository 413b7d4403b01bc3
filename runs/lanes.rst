Lane count from trial synthesis
===============================

The partition was synthesized at the slow corner with the rate estimator at
two, four and six lanes, from the RTL of the first integration.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 2
     - 33,381
     - 6,618
     - 5,684
   * - 4
     - 37,252
     - 7,336
     - 6,246
   * - 6
     - 41,371
     - 8,053
     - 6,825

Each lane costs about 1,900 cells, most of it in its two-cycle 151-to-1 read
of the shadow copy. Two lanes come nearest the planned 27,000 cells, so the
project sets ``LANES`` to 2 and corrects the partition's planned size to about
33,000 cells. Nothing was added or removed to approach the planned figure.
Synthesis reported the 1.005 ns clock met by its own layout estimate in each
case; its ideal-wire slack before any repair was -164 ps at two lanes.
