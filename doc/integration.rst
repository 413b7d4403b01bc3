Integration
===========

``cabac_cluster`` is delivered as a hard block of 519.48 x 259.74 um in ASAP7.
It holds eight placements of the hardened partition ``cabac_partition``
(P0 to P7) and 40 memory macros, five in each partition. It runs on the core
clock ``clk`` at 995 MHz and the register-port clock ``reg_clk`` at 100 MHz,
and it has one supply pair, VDD and VSS, at 0.63 V. Its behaviour at the
ports is specified in the interface chapter, and its floorplan, clocking and
power grid in the plan.

Every figure below names the run that produced it, by the name of its record
in ``runs/``. The figures of routed layouts, the latency reports and the
hand-off come from the runs of record of release 1.4
(``release-1.4-runs``): ``make signoff`` and ``make handoff`` on a fresh
clone of the 995 MHz release, and the same with ``GRADE=1100`` for the
1.1 GHz grade.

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
     - 4.464, 121.296, 292.176, 409.008
     - 4.32
     - R180
   * - P0, P1, P2, P3 (north row)
     - 31.44, 148.32, 265.152, 382.032
     - 140.94
     - R0
   * - PLL keep-out
     - 229.74 to 289.74
     - 0 to 40.0
     -

Each partition is 106.056 x 106.380 um, and the positions give its lower
left corner. The cluster places no cells, routes no wires and runs no straps
inside the keep-out, which is left open in the abstract for the PLL. Signals
route up to M7, and M8 and M9 carry the supply straps only.

Pins
----

Signal pins are 0.032 um wide at a 0.128 um minimum pitch. The placer chose
the order of the pins within each group, so the abstract gives each pin's
position, and the table gives each group's edge, layer and span.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span along the edge
   * - ``syn_*``, ``rate_req_*``, ``rate_rsp_*``
     - north
     - M7
     - x = 32.59 to 494.42; each partition's pins lie above its own column
   * - ``bs_*``
     - east
     - M6
     - y = 112.85 to 133.97
   * - register port (``reg_*``), ``rst_n``, ``scan_en``, and ``scan_in``
       and ``scan_out`` of chains 0 to 16
     - west
     - M6
     - y = 0.98 to 141.90, ``scan_in[16]`` alone at the south end
   * - ``clk``
     - south
     - M7
     - x = 227.66

Clocks
------

``clk`` enters on the south edge at x = 227.66 um, between P6's east edge
(x = 227.352) and the keep-out (x = 229.74), so the PLL's output reaches it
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
     - 520 to 599
     - 367 to 424
     - 279 to 333
     - ``release-1.4-runs``, ``make handoff``
   * - ``clk`` pin to the eight partitions' ``clk`` pins
     - 279 to 294
     - 198 to 212
     - 151 to 164
     - ``release-1.4-runs``, ``make handoff``
   * - partition ``clk`` pin to its registers and memories
     - 242 to 309
     - 170 to 215
     - 129 to 170
     - ``release-1.4-runs``, ``make handoff``
   * - ``reg_clk`` pin to its registers
     - 134 to 140
     - 96 to 101
     - 74 to 78
     - ``release-1.4-runs``, ``make handoff``
   * - mean arrival of ``clk`` at the cluster's registers
     - 585
     - 412
     - 313
     - ``release-1.4-runs``, sign-off
   * - mean arrival of ``reg_clk``
     - 141
     - 102
     - 79
     - ``release-1.4-runs``, sign-off
   * - mean arrival of ``clk`` at the partition's registers
     - 268
     - 190
     - 145
     - ``release-1.4-runs``, sign-off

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
     - +29.4 at SS
     - +13.0 at FF
     - ``release-1.4-runs``, sign-off
   * - cluster flat across the hierarchy, SS
     - +39.8
     - +27.3
     - ``release-1.4-runs``, ``make flat-timing``
   * - cluster flat across the hierarchy, FF
     - +268.9
     - +9.2
     - ``release-1.4-runs``, ``make flat-timing``
   * - partition alone, ``func``
     - +110.5 at SS
     - +9.0 at FF
     - ``release-1.4-runs``, sign-off

Power
-----

The supply pins are the cluster's M9 straps, 1.6 um wide on a 5.4 um pitch
from y = 4.31 to 255.43 um: VDD at x = 8.02 + 5.4k and VSS at x = 5.32 + 5.4k.
Over the keep-out they start at y = 41.0.

Bumps sit on a 50 um pitch, 10 columns by 5 rows centred on the die, with
pads of 16 um, at x = 34.74 + 50i (i = 0 to 9) and y = 25 + 50j (j = 0 to
4). A site is VDD
when i + j is even and VSS otherwise. The four sites at i = 4 and 5, j = 0
and 1 belong to the PLL. They carry its own supply, two of each rail, and the
cluster takes no current from them. The chip's pads at these sites must join
only the PLL's supply, although the two at j = 1 lie over the cluster's M9
straps. They are the sites at x = 234.74 and 284.74, y = 25 and 75. That leaves 23 VDD and 23 VSS bumps for the cluster. Every IR figure assumes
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
     - 293.4 mW, of which 288.8 mW in the eight partitions
     - ``release-1.4-runs``, sign-off, estimate
   * - peak power of a partition, workload at TT, as the sign-off command
       counts it
     - 36.1 mW: cells 7.4 mW, memories 28.7 mW (16.7 mW from their Liberty
       models and 12.0 mW that the specification assumes, added together)
     - ``release-1.4-runs``, sign-off and ``make ir-exact``, estimate
   * - peak power of a partition at the specification's load
     - 19.4 mW: cells 7.4 mW, memories at the assumed 12.0 mW alone
     - ``release-1.4-runs``, ``make ir-exact``, estimate
   * - power analysed for IR, specification's load
     - 1.25 times the peak: 8 x 24.2 mW in the partitions and 5.8 mW in the
       top's cells, 199.6 mW in all
     - ``release-1.4-runs``, ``make ir-exact``, estimate
   * - drop of the whole cluster at 1.25 times peak, VDD
     - 1.03% (6.48 mV, P5 at its outgoing snapshot memory) of the 3% at the
       specification's load; 2.44% (15.37 mV, the same place) at the
       conservative load
     - ``release-1.4-runs``, ``make ir-exact``, estimate
   * - drop of the whole cluster at 1.25 times peak, VSS
     - 1.08% (6.79 mV, P5) at the specification's load; 2.05% (12.94 mV, P6
       at its bin queue) at the conservative load
     - ``release-1.4-runs``, ``make ir-exact``, estimate
   * - top alone at peak, sign-off
     - 1.42% (9.97 mV) against 2.0%
     - ``release-1.4-runs``, sign-off
   * - partition alone at peak, sign-off
     - 0.32% (2.26 mV) against 0.4%
     - ``release-1.4-runs``, sign-off

The worst drops lie in P5 and P6, beside the keep-out.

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
   * - 0, 2, 4, 6, 8, 10, 12
     - ``scan_in[c]``, ``scan_out[c]``
     - ``clk``
     - 3,933
     - inverted
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``scan_in[c]``, ``scan_out[c]``
     - ``clk``
     - 3,934
     - as shifted in
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - ``clk``
     - 3,932
     - as shifted in
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 79
     - inverted

A full load of the longest chain takes 3,934 cycles, 39.3 us. The lengths
are those of the placement of both configurations of release 1.4
(``release-1.4-runs``), and ``make scan-check-cluster`` shifts through all
17 chains of each routed netlist. The clock gates of the partition pass the
clock while ``scan_en`` is 1.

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
reported at that memory alone, for each of five memories (``make
bist-check-cluster`` on the final netlists of both configurations,
``release-1.4-runs``).

Row tag registers
-----------------

Four read-only registers give, for each partition, the row of the last
snapshot word that the top's relay took from it, and whether any was taken
since ``rst_n`` (interface chapter, Row tag registers).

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

The registers are in the sources, and both configurations are built with
them from synthesis. Release 1.1 had added them to release 1.0.1's routed
cluster by an ECO. The ECO's make file (``mk/eco.mk``), script, patch and
sign-off configuration stay in the tree, outside the build and CI, and run
at commit 0cd47f9 (tag ``release-1.2``); its figures are in
``eco-row-tags-1``.

The 1.1 GHz grade
-----------------

The grade ``cabac_cluster_1100``, with ``cabac_partition_1100`` inside,
serves an encoder whose pipeline runs 10% faster: the core clock ``clk`` at
0.909 ns (1.1 GHz) in place of 1.005 ns. Its function is that of the 995 MHz
cluster, row tag registers included. It is built from synthesis at both
levels (plan, The 1.1 GHz grade), by ``make GRADE=1100``.

For the chip team it drops in for the 995 MHz cluster of this release: the
die (519.48 x 259.74 um), the partitions' places and outline (106.056 x
106.380 um), every signal pin's name, layer and place, the bumps, the PLL
keep-out, the supply straps and the 17 scan chains are that cluster's. The
sign-off command's ``[frozen]`` check holds ports, pins, pin order and
outline against that cluster's routed DEF, which the grade's call builds
first. What differs is in the views: the netlists, the timing views and
SPEF, the clock latencies, the power and the IR maps. ``reg_clk`` (10 ns),
the shift mode (10 ns), the cluster's port budgets and the register map are
unchanged. The README's table gives the grade's figures beside the 995 MHz
cluster's, from ``release-1.4-runs``. Both levels of both configurations are
signed off under the release bars in those runs, the grade's cluster with
its ``[frozen]`` ports, pins, pin order and outline among its checks.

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
  lie above the specification's peak: 36.1 mW a partition, where the
  specification's load is 19.4 mW. Those figures stay as the sign-off
  figures, because they are conservative. The exact IR run gives both loads
  (``release-1.4-runs``), and the hand-off's maps are the specification's,
  with the conservative maps beside them.
* The memories have no layout in the hand-off, so the GDS of either level is
  complete only once the chip's memories are merged in.

The DRC figures are a sample as well. The sign-off command's deck reads a
draw of windows about 10 um on a side, favouring those with more wires.
Over the default draw and further draws of the 995 MHz layouts, with no
marker beyond the rules that stock blocks break, the union read 94 of the
partition's 121 windows (77.7% of its die, seeds 1 to 4) and 424 of the
cluster's 1,352 (31.4%, seed 1) (``drc-draws-4``). The grade's layouts were
read by the default draw alone: 36 and 271 windows
(``release-1.4-runs``). The rest of each GDS that is handed over has not
been read by any DRC run.
