Integration
===========

``cabac_cluster`` is delivered as a hard block of 538.92 x 269.46 um in ASAP7.
It holds eight placements of the hardened partition ``cabac_partition``
(P0 to P7) and 40 memory macros, five in each partition. It runs on the core
clock ``clk`` at 995 MHz and the register-port clock ``reg_clk`` at 100 MHz,
and it has one supply pair, VDD and VSS, at 0.63 V. Its behaviour at the
ports is specified in the interface chapter, and its floorplan, clocking and
power grid in the plan.

Every figure below names the run that produced it, by the name of its record
in ``runs/``. The figures of routed layouts come from the clean build of
commit 50c5cf4 (``signoff-clean-1``), and the latency reports from
``make handoff`` on that build (``release-1.0``). The clean runs of release 1.0.1
(``signoff-clean-2``, and ``signoff-clean-3`` of commit 7b50f47 in one
call of ``make signoff``) built the same databases again and gave the same
sign-off figures, as did the runs of record of release 1.2
(``release-1.2-runs``, commit 0cd47f9), under the release bars.

Views
-----

``make handoff`` copies the views of the final databases into
``build/handoff/`` and writes ``MANIFEST.tsv`` beside them, with the size,
SHA-256, source, producing log, commit and working-tree state of every file.
The target fails if any view, log or IR result is missing, and the cluster's
GDS must hold eight placements of the partition with its layout.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``cabac_cluster/cabac_cluster.gds``
     - layout of the cluster with the partition's layout merged in
   * - ``cabac_cluster/cabac_cluster.lef``
     - abstract of the cluster: pins, supply straps as pins, and every
       layer from M1 to M9 blocked over the outline except the PLL keep-out
   * - ``cabac_partition/cabac_partition.gds``, ``.lef``
     - layout and abstract of the partition
   * - ``cabac_partition/cabac_partition_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - timing model of the routed partition at SS (0.63 V, 100 C), TT and FF
   * - ``LEVEL/LEVEL.v``
     - final netlist of each level, with the scan chains
   * - ``LEVEL/LEVEL.spef``
     - parasitics of each level, extracted from its final database
   * - ``LEVEL/sdc/``
     - the constraints of the ``func`` and ``shift`` modes with the common
       file that both read
   * - ``LEVEL/sdc/resolved/LEVEL.MODE.CORNER.sdc``
     - the same constraints as the timer resolved them on the final
       database, one file for each mode and corner
   * - ``LEVEL/clock/LEVEL.MODE.CORNER.rpt``
     - clock latency of each level, with and without derates
   * - ``cabac_cluster/ir/``
     - static drop per placement and a map per rail (VDD, VSS) at 1.25 times
       the specification's peak load, from the exact IR analysis, and beside
       them the same at the conservative load (``ir_exact_conservative*``;
       see Estimates)

The kit's extraction rules hold one corner, so each level has one SPEF, and
it serves SS, TT and FF alike.

The mode files in ``constraints/``, which the hand-off copies to
``LEVEL/sdc/``, take their clock reference from the procedure
``at_mean_arrival``, which they source from the sign-off command's
installation (``/opt/signoff/sdc.tcl``). They can therefore be read only
where that command is installed. The resolved files in
``LEVEL/sdc/resolved/`` need no such procedure: in them each port delay
counts from a register clock pin that the procedure chose as reference at
that corner.

The memories (``fakeram7_64x28``, ``fakeram7_256x32`` and
``fakeregfile_128x64``) are the kit's abstract memories. They are empty cells
in both GDS files, so the chip's memory layouts must be merged in by cell
name. Their Liberty views are typical only, and their power is an estimate
(see Estimates).

The cluster has no timing model of its own. Its common constraints give the
clock ports a driving cell, which a timing model would count into every arc,
so the chip times the cluster from its netlist and SPEF with each
partition's view, or flat with the partition's netlist and SPEF under each
of the eight instances.

Outline and placement
---------------------

Coordinates are in um from the cluster's south-west corner. The core is
inset by 4.32 um on every side.

.. list-table:: Placement
   :header-rows: 1

   * - Object
     - x
     - y
     - Orientation
   * - P7, P6, P5, P4 (south row)
     - 4.452, 126.18, 301.86, 423.588
     - 4.32
     - R180
   * - P0, P1, P2, P3 (north row)
     - 31.44, 153.168, 274.896, 396.576
     - 145.8
     - R0
   * - PLL keep-out
     - 239.46 to 299.46
     - 0 to 40.0
     -

Each partition is 110.916 x 111.240 um, and the positions give its lower
left corner. The cluster places no cells, routes no wires and runs no straps
inside the keep-out, which is left open in the abstract for the PLL. Signals
route up to M7, and M8 and M9 carry the supply straps only.

Pins
----

Signal pins are 0.032 um wide at a 0.128 um minimum pitch. The placer chose
the order of the pins within each group, so the abstract gives each pin's
position.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span along the edge
   * - ``syn_*``, ``rate_req_*``, ``rate_rsp_*`` of partition p
     - north
     - M7
     - one span of 190 pins a partition, from west to east P7, P0, P6, P1,
       P2, P5, P3, P4, from x = 30.67 to 495.18
   * - ``bs_*``
     - east
     - M6
     - y = 111.82 to 132.94
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - west
     - M6
     - y = 118.61 to 128.08
   * - ``rst_n``
     - west
     - M6
     - y = 115.28
   * - ``scan_en``
     - west
     - M6
     - y = 130.00
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - west
     - M6
     - y = 139.98 to 141.90
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - west
     - M6
     - y = 109.65 to 111.57
   * - ``scan_out[16]``
     - west
     - M6
     - y = 132.43
   * - ``scan_in[16]``
     - west
     - M6
     - y = 0.98
   * - ``clk``
     - south
     - M7
     - x = 228.18

.. list-table:: North-edge spans
   :header-rows: 1

   * - Partition
     - x
   * - P7
     - 30.67 to 68.30
   * - P0
     - 68.43 to 111.70
   * - P6
     - 147.79 to 196.18
   * - P1
     - 196.30 to 228.69
   * - P2
     - 286.42 to 324.18
   * - P5
     - 324.30 to 378.19
   * - P3
     - 403.54 to 452.18
   * - P4
     - 452.30 to 495.18

Clocks
------

``clk`` enters on the south edge at x = 228.18 um, between P6's east edge
(x = 227.88) and the keep-out (x = 230.28), so the PLL's output reaches it
without crossing the cluster. From there the tree runs north through the
space above the keep-out to the spine. It is balanced against the
partitions' own insertion delay, so that a partition's registers and the
top's registers are clocked together. ``reg_clk`` drives a small tree in the
west strip that serves only the register port and is not balanced against
``clk``.

The insertion delays below are read from the final databases by the
hand-off's timing sessions, without derates, rising edge. The mean arrival
is that of the sign-off command, with the design's derates.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` pin to every register, the partitions' trees included
     - 508 to 585
     - 357 to 417
     - 271 to 322
     - ``release-1.0``, ``make handoff``
   * - ``clk`` pin to the eight partitions' ``clk`` pins
     - 271 to 281
     - 190 to 200
     - 144 to 153
     - ``release-1.0``, ``make handoff``
   * - partition ``clk`` pin to its registers and memories
     - 242 to 309
     - 170 to 221
     - 129 to 172
     - ``release-1.0``, ``make handoff``
   * - ``reg_clk`` pin to its registers
     - 80 to 86
     - 56 to 60
     - 42 to 45
     - ``release-1.0``, ``make handoff``
   * - mean arrival of ``clk`` at the cluster's registers
     - 566
     - 397
     - 301
     - ``signoff-clean-1``
   * - mean arrival of ``reg_clk``
     - 82
     - 57
     - 43
     - ``signoff-clean-1``
   * - mean arrival of ``clk`` at the partition's registers
     - 256
     - 181
     - 138
     - ``signoff-clean-1``

Inside the partition the latest arrival is at a memory clock pin, whose
timing is an estimate.

Port budgets
------------

Every budget is an input or output delay measured from the mean arrival of
its clock at the cluster's registers (the table above), not from the clock
pin. The chip's registers that talk to the cluster must therefore be clocked
to that arrival, and any difference counts against the budget. Minimum
delays are 0 ps at every port, so an input may change at the clock edge as
the cluster's registers see it but not before.

.. list-table:: ``func`` (``clk`` 1,005 ps, ``reg_clk`` 10 ns, ``scan_en`` 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``syn_*``, ``rate_req_*``, ``rate_rsp_*``
     - ``clk``
     - 400 ps
   * - ``bs_*``
     - ``clk``
     - 500 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 4,500 ps (45% of the period)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 50 ps, held still by the tester
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 50 ps, held still by the tester

.. list-table:: ``shift`` (both clocks 10 ns, ``scan_en`` 1)
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, and every link port
     - ``clk``
     - 5,000 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 5,000 ps
   * - register port
     - ``reg_clk``
     - 4,500 ps

In both modes ``rst_n`` and ``reg_rst_n`` take 50 ps of input delay on their
own clock and a maximum delay of one period of it (1,005 ps and 10 ns)
without hold, because each enters a synchronizer. Inputs are driven by
``BUFx4_ASAP7_75t_R``, clocks too, and outputs drive 4 fF. The limits are
320 ps of transition and a fanout of 32. Clock uncertainty is 30 ps for setup
and 10 ps for hold, and the derates are 0.95 early and 1.05 late. The
partition's constraints derate its memories by 10% in every corner. The two clocks cross only in the register
port, with a maximum delay of 1,005 ps each way and no hold check.

.. list-table:: Timing closed against these budgets
   :header-rows: 1

   * - Check
     - Setup (ps)
     - Hold (ps)
     - Run
   * - cluster with the partitions' views, ``func``
     - +38.2 at SS
     - +7.5 at FF
     - ``signoff-clean-1``
   * - cluster flat across the hierarchy, SS
     - +56.8
     - +22.6
     - ``signoff-clean-1``
   * - cluster flat across the hierarchy, FF
     - +301.4
     - +7.1
     - ``signoff-clean-1``
   * - partition alone, ``func``
     - +41.2 at SS
     - +7.2 at FF
     - ``signoff-clean-1``

Power
-----

The supply pins are the cluster's M9 straps, 1.6 um wide on a 5.4 um pitch
from y = 4.31 to 255.43 um: VDD at x = 8.02 + 5.4k and VSS at x = 5.32 + 5.4k.
Over the keep-out they start at y = 41.0.

Bumps sit on a 50 um pitch, 10 columns by 5 rows, with pads of 16 um, at
x = 35.28 + 50i (i = 0 to 9) and y = 25 + 50j (j = 0 to 4). A site is VDD
when i + j is even and VSS otherwise. The four sites at i = 4 and 5, j = 0
and 1 belong to the PLL. They carry its own supply, two of each rail, and the
cluster takes no current from them. The chip's pads at these sites must join
only the PLL's supply, although the two at j = 1 lie over the cluster's M9
straps. That leaves 23 VDD and 23 VSS bumps for the cluster. Every IR figure assumes
bumps at exactly these sites, as ideal sources spread over each pad, so a
chip that moves a bump, or gives it to another rail, must repeat the
analysis. Bump and package resistance are not included.

The static drop limit is 3% per rail at 1.25 times peak power, from the
cluster's bumps to its cells, shared as 2.5% for the top and 0.5% for a
partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - peak power of the cluster, workload at TT
     - 331.3 mW, of which 326.9 mW in the eight partitions
     - ``signoff-clean-1``, estimate
   * - peak power of a partition, workload at TT, as the sign-off command
       counts it
     - 40.9 mW: cells 12.1 mW, memories 28.7 mW (16.7 mW from their Liberty
       models and 12.0 mW that the specification assumes, added together)
     - ``signoff-clean-1``, estimate
   * - peak power of a partition at the specification's load
     - 24.1 mW: cells 12.1 mW, memories at the assumed 12.0 mW alone
     - ``ir-exact-2``, estimate
   * - power analysed for IR, specification's load
     - 1.25 times the peak: 8 x 30.2 mW in the partitions and 5.4 mW in the
       top's cells, 246.9 mW in all
     - ``ir-exact-2`` (``make ir-exact``), estimate
   * - drop of the whole cluster at 1.25 times peak, VDD
     - 1.13% (7.14 mV, P5) of the 3% at the specification's load; 2.43%
       (15.30 mV, P5 at its outgoing snapshot memory) at the conservative
       load
     - ``ir-exact-2`` (``make ir-exact``), estimate
   * - drop of the whole cluster at 1.25 times peak, VSS
     - 1.20% (7.56 mV, P5) at the specification's load; 2.11% (13.29 mV, P7
       at its outgoing snapshot memory) at the conservative load
     - ``ir-exact-2`` (``make ir-exact``), estimate
   * - top alone at peak, sign-off
     - 1.57% (11.0 mV) against 2.0%
     - ``signoff-clean-1``
   * - partition alone at peak, sign-off
     - 0.32% (2.3 mV) against 0.4%
     - ``signoff-clean-1``

The worst drop of both rails is in P5, beside the keep-out.

Resets
------

``rst_n`` is the core reset and ``reg_rst_n`` the register port's. Both are
asynchronous at the pins and pass a two-flop synchronizer of their own
domain. No register has an asynchronous reset, so each clock must run while
its reset is low. A reset pulse must last at least 8 cycles of its own
clock.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_n``
     - Resets the partitions, the relay, the merger, the BIST control and
       every register. A partition's ``rst_n`` follows the pin after three
       ``clk`` cycles. ``bs_valid`` reads 0 from the cycle after the third
       rising edge of ``clk`` at which the pin reads 0, and the partitions'
       ``ready`` and ``valid`` pins from the cycle after the fourth, until
       the reset ends. No beat is transferred at the first five rising edges
       at which ``rst_n`` reads 1. A register access that waits for the core
       is performed and acknowledged after the reset ends, and a BIST start
       so performed is refused.
   * - ``reg_rst_n``
     - Resets the register port's handshake on both sides of the crossing.
       An access in progress is cancelled without an acknowledge, and a
       write may or may not have been performed. Coding traffic goes on
       unchanged.

During ``reg_rst_n``, ``reg_ack`` reads 0 from the fifth ``reg_clk`` edge
after the pin falls. ``rst_n`` leaves ``reg_ack`` as it is, so an access is
acknowledged once. The interface chapter, Resets, gives the outcomes in full,
and the bench runs of the design review, S5, cover them.

Scan
----

In ``shift`` mode ``scan_en`` is 1, both clocks run at 100 MHz and both
resets are held high. Chains 0 to 15 run on ``clk``. Chain c passes through
chains 4(c mod 2) to 4(c mod 2) + 3 of partition c / 2 (rounded down) and
then through the top's own ``clk`` registers nearest that partition. Chain 16
holds the ``reg_clk`` registers alone. Every scan flop passes its QN output
to the next, so a chain of odd length returns the shifted bit inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Returns
   * - 0 to 13, 15
     - ``scan_in[c]``, ``scan_out[c]``
     - ``clk``
     - 3,934
     - as shifted in
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk``
     - 3,933
     - inverted
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 79
     - inverted

A full load of the longest chain takes 3,934 cycles, 39.3 us. The lengths
are those of the 995 MHz build's placement (``release-1.3-runs``), and
``make scan-check-cluster`` shifts through all 17 chains of its routed
netlist.

Memory BIST
-----------

BIST runs march C- over all 40 memories, every partition at once, and is
controlled through the register port.

1. Release ``rst_n`` and leave the syntax and pricing links idle.
2. After ``rst_n`` has risen, write 1 to bit 0 of CONTROL (0x01). A request
   whose handshake overlaps a core reset is refused or ended by it, and is
   written again.
3. Read STATUS (0x02) until bits [15:8], one ``bist_done`` bit for each
   partition, are all 1. Bit 16 set means that a partition was not idle and
   the start was refused.
4. Read BIST_FAIL_LOW (0x03) and BIST_FAIL_HIGH (0x04). A set bit names a
   failing memory.
5. Assert ``rst_n`` to return to function, because the test has overwritten
   the memories.

Step 1 matters. A start written while the last traffic drains can be
refused or accepted, since the cycle in which the write lands is not visible
at the port (interface chapter, Registers). Read bit 16 after the write to
learn which, or wait until STATUS shows all eight partitions idle first.

.. list-table:: Fail bits
   :header-rows: 1

   * - Register
     - Bits
     - Partition
   * - BIST_FAIL_LOW
     - [5p+4:5p]
     - p = 0 to 5
   * - BIST_FAIL_HIGH
     - [4:0], [9:5]
     - 6, 7

Within a partition's five bits, bit 0 is the outgoing snapshot memory, bit 1
the incoming one, bit 2 the bin queue and bits 3 and 4 the two halves of the
substream buffer. On the final netlists every partition was done within
7,701 ``clk`` cycles of the start, and a stuck cell planted in one memory was
reported at that memory alone (``make bist-check-cluster`` on the build of
``cluster-route-2``).

Release 1.1: row tag registers
------------------------------

Release 1.1 is the released cluster with four read-only registers added by
an ECO (interface chapter, Row tag registers). For each partition they give
the row of the last snapshot word that the top's relay took from it, and
whether any was taken since ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
   * - 0x08
     - ROW_TAG_01
     - P0 tag [11:0], seen [15]; P1 tag [27:16], seen [31]
   * - 0x09
     - ROW_TAG_23
     - P2 and P3
   * - 0x0A
     - ROW_TAG_45
     - P4 and P5
   * - 0x0B
     - ROW_TAG_67
     - P6 and P7

The partitions and their views are release 1.0.1's, unchanged. The cluster's
outline, pins, pin order and placement are those of release 1.0.1: the ECO
added 608 cells in free sites and moved, removed or resized none
(``eco-row-tags-1``). It added 104 registers beside the eight relays, their
next-state gates, an address decode and a read multiplexer beside the
register bank, and 306 repeaters and sized cells along the spine; 980 nets
were routed again. The registers joined nine leaves of the clock tree and
the ends of scan chains 0 to 15, which now hold 3,423 flops each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Run
   * - setup slack, SS
     - +38.2 ps
     - +36.4 ps
     - ``eco-row-tags-1``
   * - hold slack, worst corner
     - +7.5 ps
     - +6.3 ps
     - ``eco-row-tags-1``
   * - worst path through the new logic
     - none
     - +80.2 ps, P4's tag to the read data register over four repeaters
     - ``eco-row-tags-1``
   * - hold into a tag register
     - none
     - +9.15 ps, P2's relay to its tag register
     - ``eco-row-tags-1``
   * - clock skew
     - 32.7 ps
     - 41.1 ps
     - ``eco-row-tags-1``

The ECO's make file (``mk/eco.mk``), script, patch and sign-off
configuration stay in the tree and run at commit 0cd47f9 (tag
``release-1.2``), where ``make handoff-eco`` wrote the views of the release
1.1 cluster. From release 1.3 the row tag registers are in the sources, and
the 995 MHz cluster is built with them from synthesis.

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 adds a speed grade of the cluster, ``cabac_cluster_1100`` with
``cabac_partition_1100`` inside, for an encoder whose pipeline runs 10%
faster: the core clock ``clk`` at 0.909 ns (1.1 GHz) in place of 1.005 ns.
Its function is release 1.1's, row tag registers included. It is built from
synthesis at both levels (plan, The 1.1 GHz grade), by ``make GRADE=1100``.

For the chip team it drops in for release 1.1: the die (520.56 x 259.74 um),
the partitions' places and outline (106.272 x 106.380 um), every signal
pin's name, layer and place, the bumps, the PLL keep-out, the supply straps
and the 17 scan chains are release 1.1's. The sign-off command's ``[frozen]``
check holds ports, pins, pin order and outline against release 1.1's routed
DEF. What differs is in the views: the netlists, the timing views and SPEF,
the clock latencies, the power and the IR maps. ``reg_clk`` (10 ns), the
shift mode (10 ns), the cluster's port budgets and the register map are
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (995 MHz)
     - Release 1.2 (1.1 GHz grade)
     - Run
   * - setup slack, partition, SS
     - +41.2 ps at 1.005 ns
     - +32.3 ps at 0.909 ns
     - ``signoff-clean-3``; grade: sign-off of ``cabac_partition_1100``
   * - hold slack, partition, worst corner
     - +7.2 ps
     - +8.1 ps
     - the same
   * - setup slack, cluster, SS
     - +36.4 ps
     - +25.6 ps at 0.909 ns
     - ``signoff-clean-3``; grade: sign-off of ``cabac_cluster_1100``
   * - hold slack, cluster, worst corner
     - +6.3 ps
     - +12.9 ps
     - the same
   * - flat across the hierarchy, SS
     - setup +56.8 ps, hold +22.6 ps
     - setup +40.1 ps, hold +29.1 ps
     - ``signoff-clean-3``; grade: ``make flat-timing GRADE=1100``
   * - flat across the hierarchy, FF
     - setup +293.2 ps, hold +6.1 ps
     - setup +232.0 ps, hold +5.7 ps
     - the same
   * - power, partition, as the sign-off command counts it
     - 40.86 mW
     - 45.10 mW (goal at most 48)
     - the same
   * - power, cluster, as the sign-off command counts it
     - 331.42 mW
     - 365.98 mW (goal at most 385)
     - the same
   * - static IR drop, partition alone at peak
     - 0.32%
     - 0.36% (2.49 mV) against 0.4%
     - the same
   * - static IR drop, top alone at peak
     - 1.57%
     - 1.73% (12.10 mV) against 2.0%
     - the same
   * - static IR drop of both levels at 1.25 times peak, specification's
       load
     - VDD 1.133%, VSS 1.200%
     - VDD 1.220%, VSS 1.321% (P5)
     - ``signoff-clean-3``; grade: ``make ir-exact GRADE=1100``
   * - the same, conservative load
     - VDD 2.430%, VSS 2.110%
     - VDD 2.696% (P5), VSS 2.305% (P7), against 3.0%
     - the same
   * - clock latency at SS, mean at the registers
     - partition 256 ps, cluster 568 ps
     - partition 259 ps, cluster 581 ps
     - the same
   * - clock skew at SS
     - partition 19.6 ps, cluster 41.1 ps
     - partition 15.9 ps, cluster 15.8 ps
     - the same
   * - clock slew at TT, worst clock pin
     - partition 24.3 ps, cluster 40.4 ps
     - partition 24.2 ps, cluster 19.4 ps
     - the same
   * - SLVT share of the logic cells
     - partition 3.5% placed; top 6.5% of release 1.1's routed layout
     - partition 4.6% (1,617 of 35,382), top 10.0% (1,078 of 10,756), at
       placement
     - ``make floorplan-check GRADE=1100``
   * - throughput
     - 396 and 3,158 pixels per 1,000 cycles
     - 396 and 3,158
     - sign-off bench runs

Both levels of the grade are signed off under the release bars, in the
run of record of release 1.2 (``release-1.2-runs``): the partition with 29
checks and the cluster with 32, its ``[frozen]`` pins and outline, its
power goal and its two planted faults of the BIST start rule among them.
The cluster bench's ``registers`` run, which failed at 0.909 ns on a race
of its own, was corrected for every release (design review, G1).

``make handoff GRADE=1100`` writes the grade's views into
``build/handoff_1100``, with the same files and manifest as the release's
hand-off: both levels' GDS, the partition's LEF and Liberty at SS, TT and
FF, netlists, SPEF, the SDC per mode and resolved, the clock latency reports
and the IR maps per rail at both loads. The grade's constraint files name
the period once, in ``cabac_grade_1100.sdc``, which the hand-off copies
beside them.

To build the grade from a clean checkout: ``make signoff GRADE=1100``
builds the 995 MHz routed cluster first (the grade's frozen reference),
then both levels of the grade, signs them off and runs the own checks on
their netlists and layouts.

Estimates
---------

Three inputs of the figures above are assumptions rather than results:

* The memories' Liberty views are typical only and are derated by 10% in
  every corner. Every timing figure through a memory, at every corner, is an
  estimate: the slacks, the partition's timing views and the latency at
  memory clock pins.
* The memories' power is an assumption. The specification takes each
  memory at 1.5 mW (64x28) or 3 mW (256x32 and the 128x64 register file),
  accessed every cycle, 12.0 mW a partition (13.28 mW in the 1.1 GHz
  grade, scaled with the access rate). The sign-off command adds that
  figure to the memory's own Liberty power (16.7 mW a partition in the
  workload run), so its power and IR figures count the memories twice and
  lie above the specification's peak: 40.9 mW a partition, where the
  specification's load is 24.1 mW. Those figures stay as the sign-off
  figures, because they are conservative. The exact IR run gives both loads
  (``ir-exact-2``), and the hand-off's maps are the specification's, with the
  conservative maps beside them.
* The memories have no layout in the hand-off, so the GDS of either level is
  complete only once the chip's memories are merged in.

The DRC figures are a sample as well. The sign-off command's deck reads a
draw of windows about 10 um on a side, favouring those with more wires. Over
its default draw and four further draws (seeds 1 to 4) of each level, with
no marker beyond the rules that stock blocks break, the union read 90 of
the partition's 121 windows (74.4% of its die) and 729 of the release 1.0.1
cluster's 1,378 (52.9%); the release 1.1 cluster was read by its default
draw of 276 windows only (``drc-draws-1``, ``signoff-clean-3``). In release
1.2 the grade's partition was read over its default draw and twelve more
(104 of 121 windows, 86.0% of its die; the 17 unread lie on its edges over
the memories, and the command's choice of windows adds none for further
seeds, ``drc-draws-2``). The grade's cluster and release 1.1's cluster were
each read over their default draw and seed 1: 435 and 426 of 1,378 windows
(31.6% and 30.9%). Of the 184 windows that hold what the ECO changed, those
two draws read 123 (66.8%). Seeds 2 to 4 of both were not run
(``drc-draws-3``). The rest of each GDS that is handed over has not been
read by any DRC run.
