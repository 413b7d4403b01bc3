Hierarchical IR drop of the cluster
===================================

The routed cluster's grid was fed from its 23 VDD and 23 VSS bumps as in the
grid-only run, at 16 points under each pad. Each partition drew 1.25 times
the 40.87 mW that its sign-off workload run measured (28.71 mW of it in the
memories), and the top's own cells drew 1.25 times their timing power, 8.03
mW in all. The routed partition's own grid then carried the currents of its
cells and memories from the same sign-off run's power table, scaled by 1.25,
and was fed only at the M6-M7 vias of each of the eight placements. The via
positions were mapped into the partition's frame for R0 (P0 to P3) and R180
(P4 to P7). Each placement is fed at 1,482 to 1,560 points per rail, where
the vias' cuts meet its M6 straps.

The router writes each supply net as a SPICE deck, and the node voltages are
taken from the circuit solver, because the router reports none and refuses
feed points at different voltages. At the nominal feed the decks' solutions
match the router's own analysis within 0.001 mV at every instance of the top
and of each placement. Two passes are reported:

* even: each partition is drawn evenly over its M6 pins, as in the grid-only
  run, and each placement is fed with the voltages found at its vias;
* coupled: the top is solved again with each placement's currents at its
  vias, and voltages and currents are exchanged until no via voltage moves by
  more than 0.05 mV. Each exchange takes half of the new voltage step, to
  keep it from oscillating. Both rails settled in seven exchanges.

The check (``make ir-hier``) takes the worse total of the two passes per rail
against 3.0%, the top's 2.5% and the partition's 0.5% at 1.25 times peak.

::

   PASS VDD: worst total 15.62 mV, 2.479% of 0.63 V against 3.0%, P5 north-west, u_snapshot_unit.u_outgoing.u_macro at (294.2, 103.8) um
   PASS VSS: worst total 13.43 mV, 2.132% of 0.63 V against 3.0%, P5 south-west, _52074_ at (303.5, 18.4) um

Results
-------

Drops in mV at 1.25 times peak. "Own" is the placement's grid alone, fed at
its vias at the nominal voltage. "Top" is the worst via over the placement.
"Total" is the worst load of the placement fed with the top's via voltages.

.. list-table:: VDD
   :header-rows: 1

   * - Placement
     - Own
     - Top, even
     - Total, even
     - Top, coupled
     - Total, coupled
     - Worst load, coupled
   * - P0
     - 2.12
     - 6.68
     - 7.73
     - 8.23
     - 9.70
     - south-east, outgoing snapshot memory
   * - P1
     - 2.62
     - 6.97
     - 7.72
     - 10.13
     - 12.42
     - south-east, outgoing snapshot memory
   * - P2
     - 3.01
     - 6.57
     - 7.72
     - 10.92
     - 13.65
     - south-west, incoming snapshot memory
   * - P3
     - 2.11
     - 6.27
     - 7.05
     - 9.44
     - 10.97
     - south-west, incoming snapshot memory
   * - P4
     - 2.11
     - 12.43
     - 12.78
     - 11.75
     - 13.40
     - north-east, incoming snapshot memory
   * - P5
     - 2.92
     - 8.37
     - 10.11
     - 12.87
     - 15.62 (2.479%)
     - north-west, outgoing snapshot memory
   * - P6
     - 2.73
     - 13.21
     - 13.56
     - 11.14
     - 12.29
     - south-east, bin queue memory
   * - P7
     - 2.11
     - 7.97
     - 9.33
     - 11.32
     - 12.88
     - north-west, outgoing snapshot memory

.. list-table:: VSS
   :header-rows: 1

   * - Placement
     - Own
     - Top, even
     - Total, even
     - Top, coupled
     - Total, coupled
     - Worst load, coupled
   * - P0
     - 2.48
     - 6.23
     - 7.05
     - 8.50
     - 10.58
     - south-west, incoming snapshot memory
   * - P1
     - 2.44
     - 6.85
     - 7.94
     - 9.09
     - 10.07
     - south-east, outgoing snapshot memory
   * - P2
     - 2.45
     - 7.01
     - 8.13
     - 9.26
     - 10.76
     - south-east, outgoing snapshot memory
   * - P3
     - 2.43
     - 7.27
     - 8.34
     - 9.48
     - 10.92
     - south-west, bin queue memory
   * - P4
     - 2.46
     - 8.04
     - 10.12
     - 11.50
     - 12.28
     - north-west, outgoing snapshot memory
   * - P5
     - 2.45
     - 13.11
     - 13.43 (2.132%)
     - 11.56
     - 12.20
     - south-west, second sub-buffer memory
   * - P6
     - 2.40
     - 8.73
     - 10.56
     - 11.58
     - 12.22
     - north-east, bin queue memory
   * - P7
     - 2.54
     - 11.37
     - 12.11
     - 11.00
     - 13.28
     - north-west, outgoing snapshot memory

The even pass reproduces the grid-only run at the vias (13.21 mV on P6 VDD,
where ``ir-grid-2`` read 13.43 mV at the worst pin node), and the
partitions add at most 2.1 mV to it. Once the memories' currents are in
place, the top's worst via moves to the memories along the partitions'
edges, and the placements' top drops even out between 8.2 and 12.9 mV. Those
of the north row rise by 1.6 to 4.4 mV, and those that led the even pass (P4
and P6 on VDD, P5 and P7 on VSS) fall by 0.4 to 2.1 mV. The worst VDD total
is on P5 beside the keep-out, where P5 keeps one VDD bump, at the outgoing
snapshot memory in its north-west corner. The worst via over P5 reads
12.87 mV (2.04%). Fed only at the vias, a partition's own drop is 2.11 to
3.01 mV (0.34% to 0.48%), within its 0.5% but above the sign-off's 0.40% at
1.25 times peak, where the whole M6 straps are fed.

With ``IR_SCALE=2.0`` the same check fails, and make stops with an error:

::

   FAIL VDD: worst total 24.98 mV, 3.965% of 0.63 V against 3.0%, P5 north-west, u_snapshot_unit.u_outgoing.u_macro at (294.2, 103.8) um
   FAIL VSS: worst total 21.50 mV, 3.412% of 0.63 V against 3.0%, P5 south-west, _52074_ at (303.5, 18.4) um

.. image:: ir_hier_vdd.png

.. image:: ir_hier_vss.png

The maps show the coupled pass, from blue (no drop) to red at the rail's
worst, one pixel a micron.

Run time
--------

The passing run took 26 minutes with four jobs: 20 s for the top's grid and
decks, 2 minutes for the top's solves, 28 s for the placements' grids and
decks, and 23.5 minutes for the placements' solves and the exchanges. The
failing run took 30 minutes, with eight exchanges on each rail. Each top
solve takes 70 to 120 s and 1.8 GB, most of the time in ordering and
factoring the matrix, and each placement's 15 to 25 s and 0.7 GB.

Not modelled
------------

* The partition abstract's M6 pins stay in the top's grid during the
  exchanges, so the M6 straps over the partitions are counted twice. This
  makes the coupled figures somewhat optimistic. Without them, and with full
  steps, the exchange diverged, and a flat solve of the top with all eight
  placements was stopped at 10 GB, beyond what a solve may take on the
  shared machine.
* The top's own cells draw their timing power at the default activity, since
  the cluster has no workload power yet.
* Layer resistances are the platform's at the slow corner, with M8 and M9 at
  M7's per square, as in the grid-only run. The sign-off's IR check uses the
  kit's own.
* Bumps are ideal sources, with no bump or package resistance, and the drop
  is static only.
* The router reports that 1.8% of the VSS pin metal of the first sub-buffer
  memory joins no wire, and takes it as joined to the pin.
* The cluster's database is the routed one of the current build. The run
  must be repeated once the floorplan takes the frozen outlines.
