Plan
====

The cluster ``cabac_cluster`` is the HEVC CABAC entropy coder of an 8K60
broadcast encoder, built in ASAP7 for a 995 MHz clock. The encoder codes eight
CTU rows at once as wavefront substreams, and each row pipeline has its own
entropy partition. The cluster is therefore one hardened partition,
``cabac_partition``, placed eight times around a top level. A partition
binarizes the syntax elements of its rows, codes the bins with a multi-bin
arithmetic coder and prices mode-decision candidates. The top passes the
wavefront context snapshots from row to row, merges the eight substreams into
slice data with their entry points, and holds the register port and the memory
BIST control.

What is seen at the ports is specified in the `interface chapter
<interface.html>`_, and the units and their signals in the `microarchitecture
chapter <microarchitecture.html>`_. The `workload chapter <workload.html>`_
derives the throughput that the design must sustain. Cell counts, outlines and
power figures below are planning figures. The first synthesis replaces them,
and the README's results table gives the measured values.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition
     - ``cabac_partition``, 33,381 cells with ``LANES`` at 2 (planned about
       27,000) and 5 SRAM macros, placed 8 times
   * - Top
     - ``cabac_cluster``, about 10,000 cells of its own, 40 macros in all
   * - Core clock ``clk``
     - 1.005 ns (995 MHz) in ``func``, 10 ns in ``shift``
   * - Register-port clock ``reg_clk``
     - 10 ns in both modes, asynchronous to ``clk``
   * - Modes
     - ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held at 1)
   * - Corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV
   * - Clock uncertainty
     - setup 30 ps, hold 10 ps, both clocks and both modes
   * - Vt mix
     - SLVT at most 35% of the cells of each level
   * - ``LANES``
     - rate-estimator lanes per partition, 4 planned, 2 to 6 allowed, set to 2

The partition has one clock and one reset. The top has two clock domains, and
the only crossings between them are in the register port, through two-flop
synchronizers. No register has an asynchronous reset, because no ASAP7 scan
flop has one.

Partition
---------

Units and pipeline
~~~~~~~~~~~~~~~~~~

Syntax words enter through a registered link with a skid buffer. The
binarizer turns each syntax element into bins, selects their contexts, and
writes one queue entry per cycle into the bin queue: one regular bin with a
run of up to four bypass bins, a terminate bin, or a marker. The arithmetic
coder reads one entry per cycle in four stages. A1 reads the context state and
looks up the LPS ranges of both possible next states, A2 updates range and
state, A3 updates low with the bypass run, and A4 resolves carries. The byte
packer fills the two halves of the substream buffer, which the top drains as
blocks. The rate estimator prices candidates against one of two shadow
copies of the contexts, one bin per lane per cycle, and each result carries
the sequence number and CTU column of the copy that priced it. A retake loads
the copy that no candidate reads, so it never waits for candidates that
overlap. The snapshot unit copies the current shadow into
the outgoing macro after CTU 1 of a send row, sends it to the next partition,
and loads the incoming one at the start of a sync row.

The regular-bin loop closes in A2 in one cycle. A2 holds a select on
``range[7:6]``, an 8-bit subtraction, the MPS/LPS choice and a fixed shift,
about 350 ps of the 975 ps that remain after the setup uncertainty at SS.

The ``LANES`` parameter sets the pricing capacity to ``LANES`` bins per cycle.
It also sets the read fanout of the shadow copy, which is the second timing
risk after the A2 loop. Each lane reads one of 151 states through a mux
pipelined over two cycles. At two lanes the read fanout has met timing in
every layout.

Context states and snapshots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Main-profile tool set of the interface chapter uses 151 context variables.
This is the standard's count for the enabled syntax elements (ITU-T H.265,
clause 9.3.2.2), with transform skip and transquant bypass disabled. Each state
has 7 bits, so the live array and each of the two shadow copies hold 1,057
flops.

A snapshot packs four states to a 28-bit word, so 151 states fill 38 words and
leave one slot unused. A move counts from the first read of the outgoing macro
to the last write of the incoming one. It takes 38 reads on consecutive cycles
and four stages after the last (output port register, top relay register,
input port register, macro write), so the last word is written in cycle 42 of
the 54 allowed. The macro returns the read data on the edge that takes the
address, so its read adds no stage. The top keeps one relay register per hop.
The 12 spare cycles are margin, not room for more stages.

While the shadow is being copied into the outgoing macro, the coder holds at
the next CTU start, so the shadow is never retaken during a copy. The hold
lasts at most 38 cycles once per send row.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Ports
     - Power (planning)
   * - outgoing snapshot
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - one
     - 1.5 mW
   * - incoming snapshot
     - ``fakeram7_64x28``
     - 14.63 x 6.00
     - one
     - 1.5 mW
   * - bin queue
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - one read, one write
     - 3 mW
   * - substream buffer, two halves
     - ``fakeram7_256x32``
     - 8.36 x 42.00 each
     - one
     - 3 mW each

The macro power is taken at one access every cycle. Each macro is instanced
only in its wrapper, which also holds the BIST collar. The kit has no usable
simulation model for the 64x28 macro or the register file, so the project
writes its own models against the LEF pins. The macros' Liberty views are
typical only. Their cells are derated by 10% in every corner, and every timing
figure through a macro is an estimate.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - snapshot relay
     - one register per hop on the ring P0, P1, ..., P7, P0, and one for the
       credit coming back
   * - substream merger
     - takes whole blocks from the partitions in round-robin order and emits
       them with a header beat on the 128-bit ``bs_*`` output
   * - register port
     - four-phase handshake on ``reg_clk``, registers in the ``clk`` domain
   * - BIST control
     - starts the partitions' engines and gathers done and fail bits
   * - reset distribution
     - a synchronizer per domain and one register per destination

Timing budgets
--------------

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets follow from the top's wiring. They are input
and output delays measured from the mean arrival of ``clk`` at the
partition's registers, so skew between the partition and the top registers it
talks to counts against the margins below.

The syntax and pricing links are not registered in the top. A bit enters at a
north-edge pin, passes an input buffer in the north strip, and runs on M7 over
the north row to the partition's pin. For a south-row partition it also
crosses the spine. The longest wire is about 180 um (129 um from the north
strip to a south-row pin, plus the offset along the pin group). With the M7
figures that the placer uses for ASAP7 (about 9.7 ohm and 0.13 fF per um), such
a wire has 1.7 kohm and 24 fF. It adds about 20 ps of distributed delay, and
its load costs a driver of about 1.2 kohm another 30 ps, so the input buffer,
the driver and the wire take about 110 ps at SS. The top's share is set to 200 ps for inputs, which also covers
detours, OCV, the slow edge at the end of the wire and the difference between
these figures and extraction. The partition's input delay is then the 400 ps
external delay plus 200 ps. The same wire carries the outputs the other way to
a north-strip output buffer, and the top's share there is 150 ps. A spine link
runs between a partition port register and a top register within about 60 um,
which needs about 100 ps, and its budget splits the cycle evenly.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget (``func``)
     - Left inside the partition
   * - ``syn_valid``, ``syn_data``, ``rate_req_valid``, ``rate_req_data``,
       ``rate_rsp_ready``
     - input delay 600 ps
     - 375 ps, pin to register
   * - ``syn_ready``, ``rate_req_ready``, ``rate_rsp_valid``,
       ``rate_rsp_data``
     - output delay 550 ps
     - 425 ps, clock to pin
   * - ``rst_n``, ``sub_ready``, ``snap_in_*``, ``snap_out_credit``,
       ``bist_start``
     - input delay 500 ps
     - 475 ps
   * - ``sub_*`` outputs, ``snap_out_*`` outputs, ``snap_in_credit``,
       ``bist_done``, ``bist_fail``, ``sts_*``
     - output delay 500 ps
     - 475 ps
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 5,000 ps in and out
     - 4,970 ps

Minimum delays are 0 ps at every port. Flat timing across the hierarchy checks
hold and setup with the real wires.

Ready inputs of output links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered except ``rate_rsp_ready`` and
``sub_ready``. Each drives the load enable of its link's output register and
the ``in_ready`` of the unit behind it, because a registered copy would lose
one beat and repeat the next. ``rate_rsp_ready`` has the north input budget,
which leaves 375 ps inside the partition for a fanout to 57 register enables
and the estimator's result stall. ``sub_ready`` has the spine budget, which
leaves 475 ps for 35 enables and the substream buffer's read stall.

Top budgets
~~~~~~~~~~~

At the cluster's pins the syntax and pricing links have 400 ps of input and
output delay, the ``bs_*`` output link 500 ps, and the register port 45% of
the ``reg_clk`` period. Scan ports are timed in ``shift`` only.

Floorplan
---------

Partition
~~~~~~~~~

The outline is near square at 53% utilization, counting cells and macros
against the core. With about 27,000 cells at an average 0.134 um2 (3,620 um2)
and 1,159 um2 of macros, the core is about 95 x 95 um. The floorplan script
computes the side from the synthesized netlist's area, so the first synthesis
sets the real figure, and a 1.08 um margin surrounds the core.

The macros sit against the edges with their pins toward the logic that uses
them. The bin queue is on the west edge beside the binarizer. The two
substream halves stack on the east edge beside the packer. The snapshot macros
take the south-west (incoming) and south-east (outgoing) corners beside their
ports. The coder and the context array take the center, and the estimator
lanes the north center. The east edge is the fullest. The outgoing snapshot
macro (6.00 um) and the two halves (84.00 um), with 1.08 um between them, need
about 92 um of the 95 um, so the halves must stack upward from the outgoing
macro rather than around the center of the edge.

All 340 signal pins sit on the south edge, which faces the spine, on M5 at a
0.096 um minimum spacing. They take about 33 um of the edge, in groups from
west to east: ``snap_in_*``, ``syn_*``, ``clk`` and ``rst_n``, ``bist_*`` and
``scan_*``, ``rate_*``, ``sub_*``, ``snap_out_*`` and ``sts_*``. Signals route
up to M6.

Sizes after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial synthesis at the slow corner gave 33,381 cells with two lanes,
37,252 with four and 41,371 with six, about 1,900 cells a lane. Two lanes come
nearest the planned 27,000, so ``LANES`` is 2 and the partition's planned size
is corrected to about 33,000 cells. The context array's read multiplexers and
the binarizer hold most of the difference. At 53% utilization the core is
then 104.0 x 104.2 um and the partition 106.2 x 106.4 um, and the top with the
same spine, channels of 10.8 um and strips is 520.0 x 259.7 um (0.135 mm2).
The derivations below keep the planning side of 95 um; the flow computes every
outline from the netlist, and the README's results table gives the figures of
the last run.

Outlines
~~~~~~~~

The RTL was frozen with ``LANES`` 2, and the outlines of its netlists by the
rules of the floorplan scripts became the die-area goals of the sign-off
limits: 11,306 um2 for the partition (106.272 x 106.380 um) and 135,211 um2
for the cluster (520.56 x 259.74 um). A later change that moves the outlines
needs a reason from a report, a review or a failing test. The outlines below
are those of release 1.4: the RTL of release 1.3, whose second shadow copy
mends design review H1, synthesized with its enabled registers behind clock
gates (``die-area-1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - partition cell area
     - 29,250 cells of the synthesized netlist, 429 of them clock gates
     - 4,555.4 um2
   * - partition macro area
     - five macros
     - 1,158.7 um2
   * - partition core
     - side sqrt(5,714.1 / 0.53) = 103.83 um, rounded up to two sites and
       two rows
     - 103.896 x 104.220 um
   * - partition outline
     - core plus a 1.08 um margin on each side
     - 106.056 x 106.380 um (11,282 um2)
   * - top width
     - south row 4 x 106.056 + 2 x 10.8 + 64.8, plus a 4.32 um margin on each
       side, rounded up to ten sites
     - 519.48 um
   * - top height
     - 2 x 106.380 + spine 30.24 + north strip 8.10, plus the margins,
       rounded up to two rows
     - 259.74 um
   * - top outline
     - die area
     - 519.48 x 259.74 um (134,930 um2)

The channels are 40 rows (10.8 um), the spine 112 rows and the north strip
30 rows. The gap between P6 and P5 is the 60 um keep-out plus 2.4 um on each
side.

Top
~~~

The top places the partitions in two rows of four on an east-west spine. The
north row is P0 to P3 from west to east in R0. The south row is P7, P6, P5, P4
from west to east in R180, so every ring hop joins adjacent ports. P3 to P4 and
P7 to P0 cross the spine at its ends, and P5 to P6 crosses the gap above the
PLL keep-out. The outline follows from the partition side a = 95 um, channels
of c = 12 um, a spine of s = 30 um and a north strip of n = 8 um.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - gap between P6 and P5
     - keep-out 60 um plus 2 um on each side
     - 64 um
   * - width
     - south row, 4a + 2c + 64
     - 468 um
   * - north row
     - 4a + 3c
     - 416 um
   * - end strips
     - (468 - 416) / 2 on each side, a tall
     - 26 x 95 um
   * - height
     - n + 2a + s
     - 228 um
   * - area
     - 468 x 228
     - 0.107 mm2

.. list-table:: Placement (origin at the south-west corner, um)
   :header-rows: 1

   * - Object
     - x
     - y
     - Orientation
   * - P7, P6
     - 0, 107
     - 0
     - R180
   * - PLL keep-out
     - 204 to 264
     - 0 to 40
     -
   * - P5, P4
     - 266, 373
     - 0
     - R180
   * - spine
     - 0 to 468
     - 95 to 125
     -
   * - P0, P1, P2, P3
     - 26, 133, 240, 347
     - 125
     - R0
   * - west strip, east strip
     - 0 to 26, 442 to 468
     - 125 to 220
     -
   * - north strip
     - 0 to 468
     - 220 to 228
     -

The space above the keep-out (64 x 55 um) carries top cells, the P5 to P6 hop
and the clock feed. The west strip holds the register port and the BIST
control beside the west-edge pins. The merger sits at the east end of the
spine, its output stage in the east strip beside the ``bs_*`` pins, and the
substream buses are pipelined along the spine. The north strip holds the
input and output buffers of the syntax and pricing links, grouped above each
partition column.

Top signals route up to M7, and M8 and M9 carry power only. About 460 wires
run along the spine (the eight ``sub_*`` links, BIST, status, reset and scan)
against about 1,000 tracks on M4 and M6 in its 30 um. The links of two
partitions, 380 wires, cross each north-row partition on M7, against about
1,480 M7 tracks over its 95 um, so the rest is left to the M7 power straps.

Clocking
--------

The ``clk`` pin sits on the south edge in the gap between P6 and the
keep-out, 2 to 6 um west of the keep-out. The clock runs north through the space above the keep-out to the root
buffer at the center of the spine (234, 110). From there an H-tree along the
spine branches to the two halves of the spine (x = 117 and 351), then to the
four partition columns, where each leaf drives the ``clk`` pins of the north
and the south partition and the top's own registers nearby. The tree is
balanced to the partitions' insertion delay. The latency to a partition's
``clk`` pin plus that partition's own insertion delay equals the latency to
the top's registers, to within 20 ps, so that port registers on both sides of
a boundary see the same edge. The partition's insertion delay is taken from
its timing model, and the README's results table gives it.

Inside the partition, synthesis puts the registers that hold their word
under an enable behind clock gates of the library, and the tree builds a
branch behind each gate. The memories take their clock from leaves of the
ungated tree alone.

``reg_clk`` enters on the west edge and drives a small tree in the west strip
that serves only the register port's ``reg_clk`` registers. It is not balanced
against ``clk``. In ``shift`` mode both clocks run at 10 ns on the same trees,
and every clock gate is held open by ``scan_en`` on its test enable.

Resets
------

``rst_n`` and ``reg_rst_n`` may change at any time relative to their clocks.
Each passes a two-flop synchronizer in the west strip. The core reset then
passes one register per destination, placed beside it (each partition, the
merger, the register port and the BIST control), and the partition registers
it once more at its port. Assertion and release therefore both reach every
core register within five ``clk`` cycles after the pin changes. Every
register has a synchronous reset or none, so the clock must run while a reset
is asserted, and a reset pulse must last at least 8 cycles of its clock. The
effect of each reset alone is given in the interface chapter, Resets.

Power grid and IR drop
----------------------

Peak power comes from the lowest-QP intra workload, with every coder,
estimator and queue busy, and is planned at about 160 mW for the cluster. Of
this the macros take 96 mW, at 3 mW for each 256x32 or 128x64 and 1.5 mW for
each 64x28, accessed every cycle. The testbench's workload run gives the
activity of the logic, and the README's results table gives the measured peak.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - partition
     - M1 and M2 rails on the rows, M5 straps (0.12 um, 2.7 um pitch) and M6
       straps (0.288 um, 2.7 um pitch). The M6 straps are the partition's
       supply pins. The macros' M4 pins meet the M5 straps.
   * - top
     - M9 (vertical) and M8 (horizontal) straps near their maximum width,
       several under each bump pad. M7 straps drop onto the partitions' M6
       straps and onto the top's own M5 and M6 straps. M1 and M2 rails cover
       the spine and the strips.

Bumps sit on a 50 um pitch, 10 columns by 5 rows centred on the die, at
x = 34.74 + 50i and y = 25 + 50j. A site is VDD when i + j is even and VSS
otherwise, so the rails alternate along every row and column. The four sites
at i = 4 and 5 (x = 234.74 and 284.74) and j = 0 and 1 lie over and beside
the keep-out and carry the PLL's own supply. They take two sites of each rail
and feed nothing of the cluster. The remaining 46 sites give 23 VDD and 23 VSS
bumps. P6 and P5, beside the keep-out, lose the sites nearest it, so part of
their current comes from bumps 50 to 100 um away over M8 and M9. Each bump
feeds the grid over its whole pad, so the IR analysis places several sources
under each pad.

The limit is 3% per rail at 1.25 times peak power, at each level. Drops of
the two levels add, so the limit is shared.

.. list-table::
   :header-rows: 1

   * - Share
     - At 1.25 x peak
     - At peak
   * - top (bumps to the partitions' M6 straps)
     - 2.5%
     - 2.0%
   * - partition (M6 straps to the cells)
     - 0.5%
     - 0.4%

Static drop scales with current, so the sign-off checks the peak figures. At
0.63 V the cluster draws about 0.25 A at peak, about 14 mA per VDD bump, and
18 mA at 1.25 times peak. At 1.5 W/mm2 the top share is the hardest budget of
the design. A grid-only top run (``make ir-grid``) therefore comes before the
floorplan is frozen. It must model each partition's M6 straps as a grid fed at
the real M7 crossings, with cell and macro currents at their placed positions.
A uniform sink per partition would miss the macros beside the keep-out, where
P5's substream halves and P6's bin queue sit once the partitions are turned by
R180. The project's scripts draw the IR maps per rail at 1.25 times peak.

Peak load is the workload run's activity on every cell, with each memory at
the figure that the specification assumes for it (3 mW for each 256x32 and
128x64 memory and 1.5 mW for each 64x28, 12.0 mW a partition). The sign-off
command adds that figure to each memory's own Liberty power, so its power
and IR figures lie above this peak and are kept as conservative sign-off
figures. The exact IR run solves both loads (see the integration notes,
Estimates).

Test
----

Every flop is an ASAP7 ``SDFH`` scan flop. Its QN output feeds the next scan
input, so each stage inverts, and a bit shifted through n flops leaves the
chain inverted when n is odd. Chains are stitched by location after the first
global placement, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Content
   * - partition
     - 8 (``scan_in[7:0]``, ``scan_out[7:0]``)
     - one chain per vertical strip of the partition, 955 or 956 flops each
   * - top, ``clk``
     - 16 (``scan_in[15:0]``)
     - chain c passes through chains 4(c mod 2) to 4(c mod 2) + 3 of
       partition c / 2, and then through half of the top's own ``clk``
       registers nearest that partition, 3,933 or 3,934 flops
   * - top, ``reg_clk``
     - 1 (``scan_in[16]``)
     - the register port's ``reg_clk`` registers alone

The cluster RTL wires each top chain through its four partition chains, so
that the partitions' scan inputs are the same in the RTL and in the layout.
Layout places the top's own flops between the last partition chain and the
scan output. Shift runs at 100 MHz with both resets held high, so a full load of
the longest chain takes about 34 us. Clock gating uses the kit's ICG behind
the ``clock_gate`` wrapper, with ``scan_en`` on its test enable.

Memory BIST runs march C- (10 operations per word) over all 40 macros. Each
partition's engine tests its five macros in turn, 768 words or about 7,700
cycles, and all eight partitions run at once. The test is started and read
through the register port (CONTROL, STATUS, BIST_FAIL_LOW and BIST_FAIL_HIGH).
It is shown by simulation on the final netlists, with a faulty macro model
that must be reported as failing. A start is refused unless the partition is
out of reset and idle, and only a core reset leaves BIST, because the test
overwrites the macros.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Limit
   * - partition utilization
     - 53% in about 95 x 95 um
     - 53%, near square
   * - partition pins
     - 340 in about 33 um
     - 95 um edge
   * - east edge of the partition
     - about 92 um of macros and spaces
     - 95 um
   * - A2 loop
     - about 350 ps
     - 975 ps
   * - snapshot move
     - 42 cycles
     - 54 cycles
   * - spine wires
     - about 460
     - about 1,000 tracks
   * - M7 over a north-row partition
     - 380 wires
     - about 1,480 tracks
   * - top chain length
     - about 2,650 flops
     - balanced within 10%
   * - partition throughput
     - 275 pixels per 1,000 cycles
     - 268 needed, see the workload chapter
   * - IR drop at peak
     - top 2.0%, partition 0.4%
     - 3% per rail at 1.25 x peak

The 1.1 GHz grade
-----------------

The grade is the 995 MHz design, row tag registers included, closed at a
core clock of 0.909 ns (1.1 GHz), for an encoder whose pipeline runs 10%
faster, as a drop-in for the 995 MHz cluster. Everything else in this plan holds for it; this section
gives what differs and how each figure of the grade is derived.

What is built
~~~~~~~~~~~~~

* Function: the sources, the same RTL as the 995 MHz design. Both levels
  are built from synthesis.
* Outlines: the partition keeps the 995 MHz partition's core, which the
  floorplan reads from that partition's floorplan log (``PARTITION_CORE``)
  in place of the netlist's area, so the cluster's floorplan gives the
  995 MHz cluster's die.
* Pins: the cluster's floorplan copies every signal pin's layer, shape and
  place from the 995 MHz cluster's routed DEF
  (``flow/cabac_cluster/release_pins.tcl``); the sign-off command's
  ``[frozen]`` table of ``cabac_cluster_1100`` holds ports, pins, pin order
  and outline against that DEF. Bumps, the PLL keep-out and the 17 scan
  chains are those of the 995 MHz cluster.
* Make: ``GRADE=1100`` on any target builds the grade in folders of its own
  (``build/cabac_partition_1100``, ``build/cabac_cluster_1100``,
  ``build/checks_1100``, ``build/signoff/*_1100``); without it make builds
  the 995 MHz design, whose files are unchanged.

Clock and budgets
~~~~~~~~~~~~~~~~~

The period is written once, in ``constraints/cabac_grade_1100.sdc``. The
grade's functional constraints of both levels, its cluster's shift
constraints (the crossing and reset bounds of one core period) and
``designs/grade.py``, which writes the grade's design descriptions, read it
from there. Shift (10 ns), ``reg_clk`` (10 ns), the uncertainties, the
cluster's port budgets, the IR limits, the cell ceilings, the outlines and
the throughput goals are those of the releases.

The partition's port budgets follow the same derivation as at 995 MHz
(Timing budgets, above):

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Derivation
     - 995 MHz
     - Grade
   * - north inputs
     - the cluster's 400 ps plus the top's 200 ps of wire
     - 600 ps
     - 600 ps, 279 ps left inside
   * - north outputs
     - the cluster's 400 ps plus the top's 150 ps of wire
     - 550 ps
     - 550 ps, 329 ps left inside
   * - spine links
     - half the period
     - 500 ps
     - 454.5 ps

The north budgets do not scale with the period, because the wire that they
count does not. The flat run of release 1.1 at the grade's period put a
north input at the partition's pin 190 ps after the cluster's pin at SS
(``grade-1100-closure-1``), which the 200 ps cover. The measure is from the
mean arrival of ``clk`` at the partition's registers, as before: the top's
tree balances each partition's pin against its insertion delay, so the
partition's and the top's registers meet within the tree's skew, which the
uncertainty counts. In the sign-off configuration the spine budgets are
written as 50% of the period.

Goals of the grade
~~~~~~~~~~~~~~~~~~

Set before the grade's first runs, from release 1.1's sign-off figures
(``signoff-clean-3``):

* Power. The sign-off command's power is mostly dynamic and scales with the
  clock: 1.005 / 0.909 = 1.106. Faster cells (SLVT where a path needs it)
  and more repair buffers are allowed another 5%. The partition's 40.86 mW
  gives 47.4 mW, a goal of at most 48 mW; the cluster's 331.42 mW gives
  384.9 mW, a goal of at most 385 mW.
* The locked limits' goals stand unchanged: 275 and 2,000 pixels per 1,000
  cycles, and the die areas.
* The ECO's goals on cells added, moved and removed and on nets routed again
  have no meaning for a build from synthesis and are not set.

IR drop
~~~~~~~

The grade's peak is the grade's power: the memories' assumed power scales
with the access rate (3.32 mW for each 256x32 and 128x64, 1.66 mW for each
64x28, 13.28 mW a partition), and the cells' power with the clock. The
limits per level (0.4% and 2.0% at peak) and for both levels together (3% a
rail at 1.25 times peak, at the specification's load and at the conservative
load) are the releases', on the same grid.
