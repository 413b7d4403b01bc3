Grid-only run of the cluster at the measured partition power
============================================================

``ir-grid-1`` fed each partition 1.25 times the plan's 20 mW. The partition's
sign-off run then measured 40.9 mW in the workload (``signoff-partition-2``),
so the run was repeated with 1.25 times 41 mW a partition, on the floorplan
built with the routed partition's abstract (106.2 x 106.4 um).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst partition
     - Drop (mV)
     - Share of 0.63 V
     - Next worst
   * - VDD
     - P6
     - 13.43
     - 2.131%
     - P4, 1.978%
   * - VSS
     - P5
     - 13.18
     - 2.092%
     - P7, 1.859%

The two partitions beside the keep-out are again the worst, and every figure
is within the top's 2.5% at 1.25 times peak. With the partition's own 0.32% at
peak (0.40% at 1.25 times) the sum stays under 3% (2.53% on VDD). The run
still treats each partition as one sink at its pins; the analysis with the
partitions' own M6 straps fed at the real M7 crossings is open
(``signoff/pending``).

.. image:: ir_grid_vdd.png
