Runs of record of release 1.4
=============================

Release 1.4 is release 1.3's RTL, synthesized with the partition's enabled
registers behind clock gates, so that both levels meet their die-area goals
(``die-area-1``). Its two handed-over configurations, the 995 MHz partition
and cluster and the 1.1 GHz grade, were each laid out from synthesis in a
fresh clone of commit 9585965 with an empty build folder, with
``THREADS=8`` and the sign-off command's ``--record``. Each was then built
again and signed off under the release bars in a fresh clone of commit
e25fea6, whose design files are those of 9585965 and whose recorded figures
are those of the first calls; the four GDS files came out with the same
checksums.

A first pair of release calls at 9585965 failed only the ``record`` check of
each partition, against release 1.3's recorded figures, and was stopped.

.. list-table::
   :header-rows: 1

   * - Call
     - Commit, time
     - Result
   * - ``make signoff`` (clone a)
     - 9585965, 00:22:05 to 01:26:39 on 2026-12-23, exit 0
     - ``cabac_partition`` SIGNOFF PASS, 28 passed; ``cabac_cluster``
       SIGNOFF PASS, 30 passed; the mutant proofs (14 passed) and every own
       check pass
   * - ``make signoff GRADE=1100`` (clone d)
     - 9585965, 00:22:05 to 01:33:14, exit 0
     - ``cabac_partition_1100`` SIGNOFF PASS, 28 passed;
       ``cabac_cluster_1100`` SIGNOFF PASS, 31 passed, ``[frozen]`` among
       them; every own check passes
   * - ``make handoff``, ``make pictures`` (clone a);
       ``make handoff GRADE=1100`` (clone d)
     - 9585965, after the calls above
     - 47 files (268.9 MB) in ``build/handoff`` and 49 files (261.0 MB) in
       ``build/handoff_1100``, each manifest noting a modified work tree
       (``runs/signoff.csv``, written by ``--record``); the layout picture
       ``runs/cluster_final.png``
   * - ``make signoff RELEASE=1`` (clone a2)
     - e25fea6 (tag ``release-1.4``), 01:54:16 to 02:55:29, exit 0
     - ``cabac_partition`` SIGNOFF PASS, 29 passed; ``cabac_cluster``
       SIGNOFF PASS, 31 passed, ``record`` among them in each; the mutant
       proofs and every own check pass with the figures above
   * - ``make signoff RELEASE=1 GRADE=1100`` (clone d2)
     - e25fea6, 01:54:16 to 03:01:56, exit 0
     - ``cabac_partition_1100`` SIGNOFF PASS, 29 passed;
       ``cabac_cluster_1100`` SIGNOFF PASS, 32 passed; every own check
       passes with the figures above

Clone d's call builds the 995 MHz levels first, as the grade's frozen
reference and the source of its partition's core. Their DEF files have the
SHA-256 checksums of clone a's (partition 9a4c9250b22559f8..., cluster
27158f9a3266c960...), so the grade is frozen against the cluster that clone
a signed off.

Two calls before these did not count. The first, at 6cef5de, failed the
partition's ``equiv`` check: one memory of the substream buffer took its
clock from a leaf behind a synthesis clock gate, because the clock tree step
fed each memory's buffer from the nearest leaf of any tree (``fail macros: 1
of 306 macro inputs differ from the synthesised netlist:
u_sub_buffer.g_half[1].u_memory.u_macro/clk``). 9585965 takes leaves of the
ungated tree alone. The second was stopped when processes of the first, left
running, wrote into its fresh build folder. Both builds were deleted.

Bump sources
------------

The sign-off command's power sources, ``signoff/cabac_cluster.bumps.toml``,
were still those of the 520.56 um die of releases 1.0 to 1.2 when release
1.3 built a die of 538.92 um. The flow centres the bumps on the die, so
release 1.3's sign-off IR figures rest on sources some 9 um west of that
die's pad sites, on the same M9 straps. From f2671e4 the file is written
from the floorplan log of the 995 MHz cluster (``make bump-sources``), and
``make bumps-check``, which runs before the cluster's sign-off, fails where
the committed file is not what the floorplanned die gives. On release 1.3's
build it fails (``bumps: signoff/cabac_cluster.bumps.toml is not that of
the die 538.92 269.46 um``); on both calls above it passes for the 519.48 um
die.

Own checks
----------

The 995 MHz configuration (``make own-checks`` within clone a's call):

.. code-block:: text

   scan: 8 chains shifted, pass
   scan: 17 chains shifted, pass
   bist: every partition done within 7701 cycles of the start, STATUS 0000ffff
   bist: 40 macros pass
   bist: the fault is reported at partition 5 macro 4 alone
   forwarding: 320 bins on one context taken by the syntax link in 320 cycles
   snapshot latency: worst 42 cycles over 17 moves
   row tags: build/cabac_cluster/pnr/6_final.v reads as the interface specifies
   row tags: build/cabac_cluster/untagged/synth/synth.v, without the registers, fails: BENCH FAIL: cycle 1093: ROW_TAG_01 unchanged by the move of partition 0
   xcheck: cabac_partition, 13 control outputs known for 20 cycles after reset, pass
   xcheck: cabac_cluster, 8 control outputs known for 20 cycles after reset, pass
   flat slow: setup 39.8 ps, hold 27.3 ps
   flat fast: setup 268.9 ps, hold 9.2 ps
   floorplan: 20 passed, 0 failed (partition); 36 passed, 0 failed (cluster)
   bumps: signoff/cabac_cluster.bumps.toml is that of the die 519.48 259.74 um
   PASS VDD: worst 6.48 mV, 1.028% of 0.63 V against 3.0%, P5 (specification's load)
   PASS VSS: worst 6.79 mV, 1.077% of 0.63 V against 3.0%, P5 (specification's load)
   PASS VDD: worst 15.37 mV, 2.440% of 0.63 V against 3.0%, P5 (conservative load)
   PASS VSS: worst 12.94 mV, 2.054% of 0.63 V against 3.0%, P6 (conservative load)

The grade's own checks (``own-checks-layout`` and the exact IR run within
clone d's call):

.. code-block:: text

   scan: 8 chains shifted, pass
   scan: 17 chains shifted, pass
   bist: 40 macros pass
   forwarding: 320 bins on one context taken by the syntax link in 320 cycles
   snapshot latency: worst 42 cycles over 17 moves
   row tags: build/cabac_cluster_1100/pnr/6_final.v reads as the interface specifies
   row tags: build/cabac_cluster_1100/untagged/synth/synth.v, without the registers, fails: BENCH FAIL: cycle 1093: ROW_TAG_01 unchanged by the move of partition 0
   flat slow: setup 40.2 ps, hold 13.5 ps
   flat fast: setup 211.2 ps, hold 7.2 ps
   PASS VDD: worst 7.24 mV, 1.150% of 0.63 V against 3.0%, P5 (specification's load)
   PASS VSS: worst 7.42 mV, 1.177% of 0.63 V against 3.0%, P5 (specification's load)
   PASS VDD: worst 17.03 mV, 2.703% of 0.63 V against 3.0%, P5 (conservative load)
   PASS VSS: worst 14.28 mV, 2.267% of 0.63 V against 3.0%, P6 (conservative load)

The sign-off command's figures (clones a and d):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cabac_partition``
     - ``cabac_cluster``
     - ``cabac_partition_1100``
     - ``cabac_cluster_1100``
   * - setup slack, SS
     - +110.5 ps
     - +29.4 ps
     - +43.6 ps
     - +21.4 ps
   * - hold slack, worst corner
     - +9.0 ps
     - +13.0 ps
     - +1.5 ps
     - +13.0 ps
   * - die
     - 106.056 x 106.380 um
     - 519.48 x 259.74 um
     - the same
     - the same
   * - die area against the goal
     - 11,282.2 against 11,306 um2
     - 134,929.7 against 135,211 um2
     - the same
     - the same
   * - cells at synthesis
     - 29,245
     - 6,252
     - 29,246
     - 6,261
   * - power
     - 36.10 mW
     - 293.37 mW
     - 39.81 mW
     - 323.58 mW
   * - IR drop, alone at peak
     - 0.32%
     - 1.42%
     - 0.36%
     - 1.57%
   * - clock latency, skew, slew
     - 268 ps, 35.7 ps, 26.1 ps
     - 585 ps, 21.9 ps, 22.7 ps
     - 263 ps, 31.9 ps, 25.5 ps
     - 582 ps, 17.5 ps, 20.6 ps
   * - bench
     - 396 pixels per kcycle
     - 3,157
     - 396
     - 3,157
   * - DRC windows read
     - 36 of 121
     - 271 of 1,352
     - 36 of 121
     - 271 of 1,352

.. list-table:: GDS checksums (MD5)
   :header-rows: 1

   * - Layout
     - MD5
   * - ``cabac_partition``
     - a7e0121aa00271a1532c57d1616fa821
   * - ``cabac_cluster``
     - 51336595aba14bd0bbfe1c2f09640087
   * - ``cabac_partition_1100``
     - fc4fa8759330d5983c96e9e598ac1509
   * - ``cabac_cluster_1100``
     - bf1e093b17b9f056a3d25cdd90199592

The cluster's mutant check passed with a note that its survivors were not
tried for equivalence, nor for differences that no output uses, because
the command's synthesis of them was killed (``yosys exited with -9``) while
both calls shared the memory. The check's bar is met without them.

DRC draws beyond the sign-off command's default one ran afterwards on the
995 MHz layouts (``drc-draws-4``); the grade's layouts were read by the
default draw alone.
