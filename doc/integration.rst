Integration
===========

``cabac_cluster`` is delivered as a hard block of 468 x 228 um in ASAP7 that
contains eight instances of the hardened partition ``cabac_partition``. It
runs on one 995 MHz core clock and a 100 MHz register-port clock. Its
behaviour at the ports is specified in the `interface chapter
<interface.html>`_, and its floorplan, clocking and power grid in the `plan
<plan.html>`_. Figures that depend on routed runs (area, peak power, clock
latency, chain lengths, IR drop) are given in the README's results table.

Views
-----

The Makefile builds every view from the checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
   * - LEF
     - partition, cluster
     - abstract with pins, blockages up to the top routing layer (M6 for the
       partition, M7 for the cluster) and the supply straps as pins
   * - Liberty
     - partition
     - timing model at SS (0.63 V, 100 C), TT and FF, from the routed and
       extracted partition
   * - netlist
     - partition, cluster
     - routed Verilog netlist with scan chains
   * - SPEF
     - partition, cluster
     - extracted parasitics of the routed design
   * - SDC
     - partition, cluster
     - constraints for the ``func`` and ``shift`` modes
   * - GDS
     - cluster
     - merged layout including the eight partitions
   * - IR maps
     - partition, cluster
     - static drop per rail (VDD and VSS) at 1.25 times peak power

The macros' Liberty views are typical only, so every timing figure through a
macro, in all three corners, is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Supply
   * - ``clk``
     - 995 MHz (1.005 ns) in function, 100 MHz in scan shift, from the video
       PLL beside the south edge. The 30 ps setup uncertainty covers its
       jitter.
   * - ``reg_clk``
     - 100 MHz from the host, asynchronous to ``clk``, in both modes
   * - ``rst_n``
     - core reset, active low, at any time relative to ``clk``
   * - ``reg_rst_n``
     - register-port reset, active low, at any time relative to ``reg_clk``

No register in the cluster has an asynchronous reset, so each clock must run
while its reset is asserted. A reset must stay low for at least 8 cycles of its
own clock, and it takes effect within 5 cycles of each edge. Each reset may be
asserted alone, with the outcome given in the interface chapter, Resets. Both
resets are held high during scan shift.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Budget (``func``)
   * - ``syn_*``, ``rate_req_*``, ``rate_rsp_*``
     - north, grouped above each partition column (P0 and P7 to the west,
       then P1 and P6, P2 and P5, P3 and P4)
     - 400 ps input and output delay
   * - ``bs_*``
     - east
     - 500 ps input and output delay
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_clk``
     - west
     - 45% of the ``reg_clk`` period (4.5 ns)
   * - ``rst_n``, ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - scan ports timed in ``shift`` only
   * - ``clk``
     - south, between the PLL keep-out and P5
     -

Hold is timed with 0 ps minimum delays, so an input may change at the clock
edge at the pin but not before it. The partition budgets that follow from
these are derived in the plan, Timing budgets.

The PLL keep-out is 60 x 40 um, centered on the south edge (x = 204 to 264 um,
y = 0 to 40 um from the cluster's south-west corner). The cluster places no
cells, routes no signals and runs no power straps inside it.

Power
-----

The cluster has one supply pair, VDD and VSS. Its supply pins are the M9
straps under the bump sites, on a 50 um pitch at x = 9 + 50i and y = 39 + 50j
(i = 0 to 9, j = 0 to 3) from the cluster's south-west corner. A site is VDD
when i + j is even and VSS otherwise. The four sites at j = 0 and i = 3 to 6
carry the PLL's own supply and connect to nothing in the cluster, which leaves
18 VDD and 18 VSS bumps. The IR analysis assumes bumps at exactly these sites.
A chip that moves a bump, or assigns it to another rail, must repeat the top's
IR analysis.

The static drop limit is 3% per rail at 1.25 times peak power, shared as 2.5%
for the top and 0.5% inside a partition. The hand-off maps show both rails at
both levels.

Test access
-----------

In scan shift ``scan_en`` is 1, both clocks run at 100 MHz and both resets are
high. There are 17 chains. Chains 0 to 15 run on ``clk`` through four
partition chains each and part of the top's registers. Chain 16 holds the
``reg_clk`` registers alone. Every scan flop passes its QN output to the next,
so each stage inverts the shifted bit. The chain lengths and their inversion
parity are given in the README's results table.

Memory BIST covers all 40 macros and is run through the register port:

1. Release ``rst_n`` and leave the syntax and pricing links idle.
2. Write 1 to bit 0 of CONTROL (0x01).
3. Read STATUS (0x02) until bits [15:8] are all 1, about 7,700 ``clk``
   cycles. Bit 16 set means that a partition was not idle and the start was
   refused.
4. Read BIST_FAIL_LOW (0x03) and BIST_FAIL_HIGH (0x04). A set bit names a
   failing macro.
5. Assert ``rst_n`` to return to function, because the test has overwritten
   the macros.
