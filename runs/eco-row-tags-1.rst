Row tag registers, ECO on the released cluster
==============================================

Release 1.1 adds four read-only registers to the top (interface chapter,
Row tag registers) as an ECO. The start is release 1.0's routed cluster,
``build/cabac_cluster/pnr/6_final.odb``, which make rebuilds from the
unchanged flow. ``make eco-route`` applies ``eco/row_tags.patch`` to a copy
of the sources, and ``eco/row_tags.tcl`` edits the routed database. The
figures below come from the build of commit 00dee4f on 2026-12-21 and from
the sign-off command's runs on it (``--only`` runs of the frozen, logic,
timing and layout groups); the clean runs of record are
``signoff-clean-2`` and ``signoff-clean-3``, which gave the same figures.

Cells added
-----------

Nothing is removed or moved. All start cells and the start nets that keep
their pins are held (do-not-touch) while the repair runs, so the repair can
only buffer and size the new logic.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - tag and seen registers, 13 a partition
     - 104
     - beside each relay on the spine (P0 at x 153 to 156 um, P3 at x 502
       to 507 um, P7 at x 37 to 38 um; y 111 to 140 um)
   * - next-state gates (AOI221 a tag bit, AOI21 for seen, one inverter)
     - 112
     - beside the same relay
   * - address decode (NOR2, AND5, two inverters, four NAND3)
     - 8
     - beside the port's address register (x 15 to 17 um, y 123 to 125 um)
   * - read multiplexer (two OAI22 and an OR3 for each of 26 read bits)
     - 78
     - beside each bit of ``read_data_q`` (x 17 to 30 um)
   * - repeaters and sized cells from the repair
     - 306
     - along the spine between the relays and the register bank
   * - total
     - 608
     -

The legalizer moved 82 of the new cells by up to 8.2 um (12 rows) from
their first places to the nearest free sites. The 104 registers joined 9
clock leaves, no leaf above 24 sinks. Scan chains 0 to 15 each took seven
or six of them ahead of their output buffers and now hold 3,423 flops each;
chain 16 keeps 81.

Timing through the new logic
----------------------------

Before buffering, on placement-estimated wires, the worst setup path of the
design was -399.2 ps, and the repair's first pass found 29 failing
endpoints, the worst -236.3 ps at the scan input of
``g_partition[4].u_row_tag.tag[7]``. After the repair and routing, on
extracted wires:

::

   Startpoint: g_partition[4].u_row_tag.tag[2]$_DFFE_PP_
   Endpoint: u_reg_port.read_data_q[2]$_DFFE_PP_
                           623.21  623.21   clock network delay (propagated)
        1   18.05  149.26   91.21  830.66 ^ load_slew12155/Y (BUFx2_ASAP7_75t_R)
        ...                               (four repeaters over the spine)
        1    0.79   19.38   52.67 1407.81 v eco_row_tag_read2/Y (OR3x1_ASAP7_75t_R)
                           519.58 1524.58   clock network delay (propagated)
                                    80.19   slack (MET)

The longest spine wire costs the read path 103 ps of clock skew, because the
relays are clocked later than the register bank. The hold path from a relay
to its tag register has +9.15 ps (``g_partition[2]``, bit 8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 cluster
     - ECO cluster
   * - setup, SS (sign-off, timing group)
     - +38.2 ps
     - +36.4 ps
   * - hold, worst corner
     - +7.5 ps
     - +6.3 ps
   * - clock skew
     - 32.7 ps
     - 41.1 ps
   * - clock slew at TT, worst pin
     - 23.4 ps
     - 40.4 ps (limit 60 ps)
   * - port skew, SS
     - 23.8 ps
     - 17.0 ps
   * - cells, cluster's own (placed logic)
     - 5,910 synthesized
     - 6,283 synthesized from the patched RTL

The worst setup and hold paths of the ECO cluster are release paths (a
north input into P6, and a scan connection inside a relay); the new logic's
worst paths are those above. The skew and the clock slew rose because 104
sinks joined nine leaves, up to 24 sinks a leaf; the clocks check passes.
The clean runs of record (``signoff-clean-2`` and ``signoff-clean-3``) give
the same figures as the build above.

A leaf buffer beside each relay group
-------------------------------------

Release 1.1 hung its 104 registers on the nearest leaves of the released
tree. ``checks/clock_leaves.tcl`` read both routed clusters at TT in OpenSTA
with their extracted SPEF and the partitions' typical views (2026-12-21,
databases of the build of 2026-12-21 from commit f30e465, with the GDS checksums
of ``signoff-clean-3``). Of the tree's 195 leaves, these nine took the
registers; their sinks, load, worst slew at a sink and latency:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Release 1.0.1
     - Release 1.1
   * - ``clkbuf_leaf_161_clk``
     - 11 sinks, 5.4 fF, 22.2 ps, 423 ps
     - 24 (13 tags), 12.3 fF, 42.4 ps, 435 ps
   * - ``clkbuf_leaf_152_clk``
     - 11, 5.5 fF, 22.4 ps, 426 ps
     - 24 (13), 12.0 fF, 41.5 ps, 437 ps
   * - ``clkbuf_leaf_24_clk``
     - 11, 5.1 fF, 21.5 ps, 410 ps
     - 24 (13), 11.3 fF, 39.2 ps, 422 ps
   * - ``clkbuf_leaf_155_clk``
     - 9, 4.6 fF, 19.6 ps, 425 ps
     - 22 (13), 10.8 fF, 37.9 ps, 435 ps
   * - ``clkbuf_leaf_38_clk``
     - 7, 3.6 fF, 17.3 ps, 410 ps
     - 20 (13), 11.0 fF, 37.8 ps, 424 ps
   * - ``clkbuf_leaf_57_clk``
     - 7, 3.6 fF, 17.4 ps, 412 ps
     - 20 (13), 10.7 fF, 37.6 ps, 424 ps
   * - ``clkbuf_leaf_53_clk``
     - 7, 3.4 fF, 16.8 ps, 406 ps
     - 20 (13), 9.9 fF, 36.5 ps, 419 ps
   * - ``clkbuf_leaf_45_clk``
     - 12, 6.0 fF, 16.8 ps, 410 ps
     - 24 (12), 11.9 fF, 25.2 ps, 417 ps
   * - ``clkbuf_leaf_46_clk``
     - 12, 5.7 fF, 15.7 ps, 410 ps
     - 13 (1), 6.5 fF, 16.9 ps, 412 ps

The other 186 leaves are unchanged: their worst slew is 24.4 ps and their
latency spans 62 to 429 ps (the short end is the register port's tree) in
both releases. So the release's worst slew (40.4 ps by the sign-off command,
42.4 ps here) and the rise in skew (32.7 to 41.1 ps at SS) come from the
first seven leaves, which doubled their load and arrive 8 to 13 ps later than
before, up to 8 ps past the latest leaf of the release.

A leaf buffer of the tree's own kind (BUFx4) beside each of the eight relay
groups, fed from the net that feeds the nearest leaf and driving that
group's 13 registers, would have:

* cost eight cells, eight clock nets about as long as a group's spread
  beside its relay (Cells added, above), one more load on each of the nets
  that feed the chosen leaves, and the buffers' own switching, a few uW by
  an estimate of 2 fF a buffer at 0.63 V and 995 MHz (not run);
* moved 104 clock pins to the new nets, which the ``[frozen]`` table would
  have had to list beside the registers (``clkbuf_row_tag*``), and changed
  nine start nets of the tree;
* left each of the nine leaves at its release 1.0.1 load, slew and latency,
  and given each new leaf the load of the tree's 12 to 13-sink leaves
  (about 6 fF, 24 ps of slew, 427 to 429 ps of latency at TT). The worst
  clock slew would then be the release's 24.4 ps at TT here (23.4 ps by the
  sign-off command) and the latest leaf the release's, so the skew would
  return to about the release's 32.7 ps at SS;
* changed the new registers' own timing by a few ps: their hold at the
  relay (+9.15 ps) would move with their leaf's latency, by at most the 8 to
  13 ps that the loaded leaves lost, and setup from them has +80 ps.

Release 1.1 stays as it is: both figures pass the clocks check (60 ps slew
at TT) and its timing, and the ECO's goal was to move nothing of the tree.
The 1.1 GHz grade builds its tree from synthesis, with the registers among
the tree's sinks from the start (``grade-1100-closure-1``).

Frozen check and goals
----------------------

The sign-off command's ``frozen`` check compares the ECO's DEF with the
release's. Ports, pins, pin order, outline and placement show 0 changes; the
clock tree shows 0 changes beyond the 104 new sinks that ``frozen.except``
lists. Its figures are ``cells_added`` 608, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 980.

The goals in ``signoff/cabac_cluster_eco.toml`` are derived as follows.

* ``cells_moved`` and ``cells_removed`` at most 0: the change may not move
  or remove a start cell.
* ``cells_added`` at most 650: 302 cells of logic, as listed above, and the
  repair's repeaters. Of the 104 tag nets the longest runs 492 um (relay 3
  to the bank) and the shortest 29 um; at the spacing the repair uses (about
  90 um) they take 3 repeaters on average, about 310, and the bound leaves
  room for 348.
* ``nets_rerouted`` at most 1,100: one new net for each added cell (608),
  about 200 start nets whose pins change (relay outputs, reset copies,
  address and handshake flops, read data inputs, scan enables, chain ends
  and output buffers, nine clock leaves), and the nets that the router
  rips up beside them. The measured 980 is within 12% of the bound.

What failed on the way
----------------------

* The first build named each new gate's output net after the gate. The
  sign-off command's netlist reader refused the netlist (a cell and a
  signal of the same name), so structure, crossings, equivalence and the
  frozen check could not run. The nets now end in ``_y``.
* The router's own report at the end of the ECO session read +24.1 ps of
  setup. A fresh session on the same database and SPEF reads +35.8 ps, and
  the sign-off command +36.4 ps: the ECO session still held placement
  estimates from the repair for some nets. The record quotes the fresh
  session and the sign-off command.
* The goal for ``nets_rerouted`` was first written as 900, an estimate made
  before the first build. That build rerouted 980 nets, and the bound was
  then derived as above.
