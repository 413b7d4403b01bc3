Grid-only run of the cluster
============================

Before the floorplan is frozen, the top grid was analysed with each partition
as a current sink at its M6 supply pins. The bumps sit on a 50 um pitch with
VDD and VSS alternating; the four sites over and beside the PLL keep-out feed
nothing of the cluster. Each remaining bump feeds the M9 straps at 16 points
over its 16 um pad. Each partition drew 1.25 times 20 mW, the plan's estimate
of its peak, since no workload power exists yet.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst partition
     - Drop (mV)
     - Share of 0.63 V
   * - VDD
     - P6
     - 6.58
     - 1.045%
   * - VSS
     - P5
     - 6.43
     - 1.021%

The worst drops fall on P6 and P5 beside the keep-out, as expected, and lie
within the top's share of 2.5% at 1.25 times peak. The run does not place the
partitions' currents where their cells and macros are, nor does it count the
drop along the partitions' M6 straps between M7 crossings, so it is an
estimate until the top's run with real partition power.

.. image:: ir_grid_vdd.png
