Exact IR drop of the cluster
============================

The routed cluster's supply grid and eight copies of the routed partition's
grid were solved as one resistive network per rail. The router wrote each
level's supply net as a SPICE deck from its routed database. The top was fed
from its 23 VDD and 23 VSS bumps as ideal sources, at 16 points under each
pad as in ``ir-hier-1``. The partition's deck was placed eight times, mapped
for R0 (P0 to P3) and R180 (P4 to P7). The databases were the routed
layouts that ``signoff-cluster-3`` and ``signoff-partition-4`` judged
(commits f298b82 and d97aa20), before the ECO stage was added, with the power
tables of those two runs.

In the top's deck, the M6 pin shapes of the partition abstract (14,079 to
14,196 resistors per placement and rail) and the partitions' even sinks were
removed, so that over a placement only the top's M7 to M9 grid and its M6-M7
vias remain. The lower node of each via (1,482 to 1,560 per placement and
rail) was put on the partition's own M6 strap at the same place. Where no
strap node lay there, the strap's resistor was split in proportion to length,
which is how the router itself derives it (1.318 ohm per micron on the
0.288 um straps). Every via landed on a strap, so each piece of metal is in
the network exactly once. Each rail's network has 2.58 million nodes, 3.20
million resistors and 369,443 sinks, and the circuit solver takes it in one
operating point.

Every instance drew 1.25 times its power in its own level's workload power
table. In the partition, the cells drew 12.14 mW and the memories 16.71 mW
from their Liberty models plus the 12.0 mW that the partition's limits assume
for them, 40.86 mW in all, as the partition's sign-off report gives it. The
top's own cells drew 4.38 mW, as the cluster's report gives it, where
``ir-hier-1`` took their timing power at default activity. Each instance's
current is spread over its sinks as the router spreads it. The run stops if a
table's sum differs from its report by more than 0.01%, if an instance with a
timing model has no power, or if an instance with power has no sink. Both
rails draw 657.25 mA (414.07 mW at 0.63 V).

Layers M1 to M7 and all vias keep the platform's resistances, as in both
levels' own runs. M8 and M9 take the kit's, from the extraction rules of the
platform (the Metal 8 and Metal 9 resistance tables at the 0.04 um width):
8.44656e-3 and 8.89465e-3 kohm per micron, or 0.211 and 0.222 ohm per micron
on the 1.6 um straps. ``ir-hier-1`` gave both 0.25 ohm per micron, M7's per
square.

Each level's deck solved alone agrees with the router's own analysis within
0.0008 mV at every instance, the bumps deliver exactly the current that the
sinks draw, and no part of either network is left unfed. ``make ir-exact``
reports:

::

   PASS VDD: worst 15.30 mV, 2.429% of 0.63 V against 3.0%, P5 at (294.2, 103.8) um, north-west, g_partition[5].u_partition/u_snapshot_unit.u_outgoing.u_macro
   PASS VSS: worst 13.29 mV, 2.109% of 0.63 V against 3.0%, P7 at (5.8, 108.0) um, north-west, g_partition[7].u_partition/u_snapshot_unit.u_outgoing.u_macro

Results
-------

Drops in mV at 1.25 times peak. "At the vias" is the worst of the top's
M6-M7 vias over the placement. The last column is the coupled total of
``ir-hier-1``.

.. list-table:: VDD
   :header-rows: 1

   * - Placement
     - Worst load
     - Drop
     - At the vias
     - ``ir-hier-1``
   * - P0
     - south-east, outgoing snapshot memory
     - 9.66
     - 8.19
     - 9.70
   * - P1
     - south-east, outgoing snapshot memory
     - 12.37
     - 10.08
     - 12.42
   * - P2
     - south-west, incoming snapshot memory
     - 13.47
     - 10.75
     - 13.65
   * - P3
     - south-west, incoming snapshot memory
     - 10.68
     - 9.19
     - 10.97
   * - P4
     - north-east, incoming snapshot memory
     - 12.77
     - 11.19
     - 13.40
   * - P5
     - north-west, outgoing snapshot memory
     - 15.30 (2.429%)
     - 12.56
     - 15.62
   * - P6
     - south-east, bin queue memory
     - 12.54
     - 11.39
     - 12.29
   * - P7
     - north-west, outgoing snapshot memory
     - 12.76
     - 11.15
     - 12.88
   * - top
     - ``u_merger.bs_data[57]$_DFFE_PP_`` at (514.9, 115.3) um
     - 9.09
     -
     -

.. list-table:: VSS
   :header-rows: 1

   * - Placement
     - Worst load
     - Drop
     - At the vias
     - ``ir-hier-1``
   * - P0
     - south-west, incoming snapshot memory
     - 10.42
     - 8.23
     - 10.58
   * - P1
     - south-east, outgoing snapshot memory
     - 9.88
     - 8.93
     - 10.07
   * - P2
     - south-east, outgoing snapshot memory
     - 10.47
     - 8.96
     - 10.76
   * - P3
     - south-west, bin queue memory
     - 11.05
     - 9.63
     - 10.92
   * - P4
     - north-west, outgoing snapshot memory
     - 12.15
     - 11.51
     - 12.28
   * - P5
     - south-west, second sub-buffer memory
     - 12.33
     - 11.69
     - 12.20
   * - P6
     - north-east, bin queue memory
     - 12.24
     - 11.57
     - 12.22
   * - P7
     - north-west, outgoing snapshot memory
     - 13.29 (2.109%)
     - 11.01
     - 13.28
   * - top
     - ``clkbuf_0_clk`` at (229.7, 4.3) um
     - 10.83
     -
     -

The worst VDD load is the same as in ``ir-hier-1``: the outgoing snapshot
memory in P5's north-west corner, beside the PLL keep-out, where P5 keeps one
VDD bump. 12.56 mV of its 15.30 mV is dropped in the top's grid above the
vias, and the partition's own grid adds 2.74 mV. The margin to 3.0% is
3.60 mV on VDD and 5.61 mV on VSS.

The exact figures land within 0.7 mV of ``ir-hier-1`` because two of its
errors nearly cancel. A one-off flat solve with a copy of the top's script
that leaves M8 and M9 at M7's per square read 16.30 mV (2.588%) on VDD at P5
and 14.13 mV (2.243%) on VSS at P7, 0.7 mV above ``ir-hier-1`` on both rails
although its top cells drew 2.56 mW less. That is what counting the
partitions' M6 straps twice had hidden. The kit's M8 and M9 then take
1.00 mV off VDD and 0.84 mV off VSS.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - ``ir-hier-1``
     - 15.62 mV (2.479%), P5
     - 13.43 mV (2.132%), P5, even pass
   * - exact, M8 and M9 at M7's per square
     - 16.30 mV (2.588%), P5
     - 14.13 mV (2.243%), P7
   * - ``ir-exact-1``
     - 15.30 mV (2.429%), P5
     - 13.29 mV (2.109%), P7

With ``IR_SCALE=2.0`` the check fails, and make stops with an error:

::

   FAIL VDD: worst 24.49 mV, 3.887% of 0.63 V against 3.0%, P5 at (294.2, 103.8) um, north-west, g_partition[5].u_partition/u_snapshot_unit.u_outgoing.u_macro
   FAIL VSS: worst 21.26 mV, 3.375% of 0.63 V against 3.0%, P7 at (5.8, 108.0) um, north-west, g_partition[7].u_partition/u_snapshot_unit.u_outgoing.u_macro

A missing power table stops make before any step (here with
``SIGNOFF_RUNS`` pointed at a folder that does not exist), and a deck line that the script
does not know stops the solve (here a copy of the decks with ``R=`` taken off
one resistor):

::

   make: *** No rule to make target 'build/signoff_missing/cabac_partition/power/instances.tsv', needed by 'build/cabac_cluster/pnr/ir_exact/ir_exact.inputs'.  Stop.
   ir_exact: /tmp/irx/bad/ir_exact_partition_VSS.sp:1005: unparsed line (unknown line): R1000 Node_M2_55380_23760 Node_M3_55380_23760 6.257030e+00

.. image:: ir_exact_vdd.png

.. image:: ir_exact_vss.png

The maps show each sink's drop, from blue (none) to red at the rail's worst,
one pixel a micron.

Run time
--------

The passing run took 13.5 minutes, with the rails side by side. Both levels'
decks took about 25 s in the router. Each flat solve took 491 s (VSS) and
591 s (VDD) and 7.6 GB in the circuit solver, and the four solves of the decks
alone 12 to 100 s. The whole run peaked at 17.0 GB, summed over its processes
every 5 s. The failing run took 14 minutes.

Not modelled
------------

* The memories' power is an estimate: their Liberty models are typical only,
  and 12.0 of the partition's 40.86 mW is the power that the specification
  assumes for them.
* Activity comes from a run without cell delays, so glitch power is left out,
  and peak is taken as 1.25 times the workload's mean power.
* Bumps are ideal sources, with no bump or package resistance, and the drop
  is static only.
* The drop is exact for the router's model of each grid, which puts a via
  array's lower end on two nodes 0.34 um apart on the M6 strap, and takes the
  1.8% of the first sub-buffer memory's VSS pin metal that joins no wire as
  joined to the pin.
* M1 to M7 keep the platform's fitted resistances rather than the extraction
  rules' (70.4 against 31.3 ohm per micron at M1's width).
