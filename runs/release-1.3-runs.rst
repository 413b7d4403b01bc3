Runs of record of release 1.3
=============================

Release 1.3 is the design of issue 30: the row tag registers in the sources
and the six faults of design review H1 to H6 mended. Its two handed-over
configurations, the 995 MHz partition and cluster and the 1.1 GHz grade,
were each laid out once from synthesis in a fresh clone with an empty build
folder, with ``THREADS=6`` and the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - Call
     - Commit, time
     - Result
   * - ``make -k signoff`` (clone a)
     - c4ceec0, 19:45:46 to 20:59:14 on 2026-12-22, exit 2
     - ``cabac_partition`` 27 passed, failed goals (die area);
       ``cabac_cluster`` 28 passed, failed levels and goals (die area);
       own checks: the latency run on the cluster netlist could not compile
       (below), and the exact IR run at the specification's load was
       stopped by the out-of-memory killer
   * - ``make -k signoff GRADE=1100`` (clone b)
     - c4ceec0, from 19:45, stopped at 20:36
     - ``cabac_partition_1100`` 27 passed, failed goals (die area);
       ``cabac_cluster_1100`` failed slack by 0.9 ps (below)
   * - ``make -k signoff GRADE=1100`` (clone d)
     - a84bb59, 20:35:58 to 21:56:33, exit 2
     - ``cabac_partition_1100`` SIGNOFF OPEN, 27 passed, open goals;
       ``cabac_cluster_1100`` 29 passed, failed goals (die area, whose
       pending row came at dbf8048), open levels; own checks as clone a
   * - sign-off of both 995 MHz levels again on clone a's build, then
       ``make own-checks``
     - 0c8626f (``flow/eco.tcl`` as at c4ceec0, see below), from 21:27
     - ``cabac_partition`` SIGNOFF OPEN, 27 passed, open goals;
       ``cabac_cluster`` SIGNOFF OPEN, 28 passed, open levels and goals;
       every own check passes
   * - sign-off of ``cabac_cluster_1100`` again on clone d's build, then
       ``make own-checks-layout GRADE=1100``
     - 0c8626f, from 21:58
     - ``cabac_cluster_1100`` SIGNOFF OPEN, 29 passed, open levels and goals;
       every own check passes

No configuration is signed off: the die-area goals of both levels, at both
grades, stand in ``signoff/pending`` (12,338 um2 against 11,306 and 145,217
against 135,211), because the second shadow copy of H1 grew the partition
at the plan's 53% utilization. Every other check of the sign-off command
passes on all four configurations.

The grade's cluster at c4ceec0
------------------------------

Clone b's grade cluster failed one path by 0.86 ps at sign-off:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.000863 ns (at least 0), rate_req_data[374] to g_partition[5].u_partition/rate_req_data[54]; 1 of 5148 endpoints miss

The ECO stage's own figures read the same: +4.1 ps on the routed wires
before its repair and -3.0 ps after. The repair had aimed at 40 ps on
estimated wires, stopped short of it on these pricing inputs (three buffers
over the die's height from the north pins to P5) and added cells whose
routes then took the rest. The stage now ends with one more round where the
extracted wires still miss: it sizes cells alone, no buffer is added, and
only the nets of the resized cells are routed again (``flow/eco.tcl``,
a84bb59). On the same database the round resized 37 cells, added 9 hold
buffers and gave +6.0 ps, and clone d's sign-off of the grade's cluster
then passes slack (36 of 36 items).

The round runs only where the first one leaves a miss, so the other three
levels are not changed by it: the 995 MHz partition's and cluster's DEF
files of clone d (a84bb59) have the SHA-256 checksums of clone a's
(c4ceec0), 6c235b115eaa7d96... and c9c32ab654d42da2.... Clone a's own
checks and second sign-off ran with ``flow/eco.tcl`` left at c4ceec0 in its
work tree, so that make did not redo the stage for a script that changes
nothing there.

Own checks
----------

The cluster bench instantiates the row tag monitor since the row tags are in
the sources, and the latency run's file list for the cluster netlist lacked
it (``no module ... named cabac_row_tag_monitor``); 0c8626f adds it. The
exact IR run at the specification's load was killed (signal 9 at 7.4 GB)
while the conservative run, two sign-off runs and a CI rehearsal shared
the memory; it passed when run again.

.. code-block:: text

   scan: 8 chains shifted, pass
   scan: 17 chains shifted, pass
   bist: 40 macros pass
   forwarding: 320 bins on one context taken by the syntax link in 320 cycles
   snapshot latency: worst 42 cycles over 17 moves
   row tags: build/cabac_cluster/pnr/6_final.v reads as the interface specifies
   row tags: build/cabac_cluster/untagged/synth/synth.v, without the registers, fails: BENCH FAIL: cycle 1093: ROW_TAG_01 unchanged by the move of partition 0
   xcheck: cabac_partition, 13 control outputs known for 20 cycles after reset, pass
   xcheck: cabac_cluster, 8 control outputs known for 20 cycles after reset, pass
   flat slow: setup 44.0 ps, hold 23.3 ps
   flat fast: setup 263.8 ps, hold 7.3 ps
   floorplan: 20 passed, 0 failed (partition); 36 passed, 0 failed (cluster)
   PASS VDD: worst 8.15 mV, 1.294% of 0.63 V against 3.0%, P7 (specification's load)
   PASS VSS: worst 7.42 mV, 1.177% of 0.63 V against 3.0%, P4 (specification's load)
   PASS VDD: worst 14.87 mV, 2.360% of 0.63 V against 3.0%, P4 (conservative load)
   PASS VSS: worst 13.46 mV, 2.136% of 0.63 V against 3.0%, P4 (conservative load)

The grade's own checks (``own-checks-layout`` at 0c8626f, the exact IR run
in clone d's call at a84bb59):

.. code-block:: text

   scan: 8 chains shifted, pass
   scan: 17 chains shifted, pass
   bist: 40 macros pass
   forwarding: 320 bins on one context taken by the syntax link in 320 cycles
   snapshot latency: worst 42 cycles over 17 moves
   row tags: build/cabac_cluster_1100/pnr/6_final.v reads as the interface specifies
   flat slow: setup 27.5 ps, hold 25.3 ps
   flat fast: setup 201.4 ps, hold 10.7 ps
   floorplan: 20 passed, 0 failed (partition); 36 passed, 0 failed (cluster)
   PASS VDD: worst 8.10 mV, 1.286% of 0.63 V against 3.0%, P7 (specification's load)
   PASS VSS: worst 7.68 mV, 1.220% of 0.63 V against 3.0%, P7 (specification's load)
   PASS VDD: worst 16.45 mV, 2.611% of 0.63 V against 3.0%, P4 (conservative load)
   PASS VSS: worst 14.92 mV, 2.369% of 0.63 V against 3.0%, P4 (conservative load)

The sign-off command's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cabac_partition``
     - ``cabac_cluster``
     - ``cabac_partition_1100``
     - ``cabac_cluster_1100``
   * - setup slack, SS
     - +47.4 ps
     - +16.7 ps
     - +25.3 ps
     - +2.3 ps
   * - hold slack, worst corner
     - +7.3 ps
     - +12.1 ps
     - +10.6 ps
     - +12.2 ps
   * - die
     - 110.916 x 111.240 um
     - 538.92 x 269.46 um
     - the same
     - the same
   * - power
     - 40.90 mW
     - 331.89 mW
     - 45.09 mW
     - 365.82 mW
   * - IR drop
     - 0.32%
     - 1.62%
     - 0.36%
     - 1.79%
   * - bench
     - 396 pixels per kcycle
     - 3,157
     - 396
     - 3,157

.. list-table:: GDS checksums (MD5)
   :header-rows: 1

   * - Layout
     - MD5
   * - ``cabac_partition``
     - e32f6c423d5199335fa751930514c0a1
   * - ``cabac_cluster``
     - 65d325876fc867d2dcc571e5eb6ed7ef
   * - ``cabac_partition_1100``
     - b84a2c86f4e0bd755941502749de38b9
   * - ``cabac_cluster_1100``
     - c46facb86944f11460223023073ec94c

The mutant proofs ran beside the 995 MHz partition's sign-off
(``mutants: 14 passed, 0 failed``). ``make handoff`` on clone a's build
wrote 47 files (304.3 MB), and ``make handoff GRADE=1100`` on clone d's 49
files (305.9 MB), each manifest noting its modified work tree (the recorded
figures, and in clone a the ECO script above).

Not run: DRC draws beyond the sign-off command's default one (36 of the
partition's 144 windows and 292 of the cluster's 1,458 read), the mutant
proofs in the grade's call, and a release call with the release bars,
which the pending goals would fail.
