Clean sign-off run of commit 50c5cf4
====================================

This is the run of record for both levels. A fresh clone of commit 50c5cf4,
with an empty build folder, ran ``make -k signoff THREADS=12``. Every figure
in the README's table comes from this run unless the table names another.

The first call was made with ``SIGNOFF_FLAGS="--record --release"``. It built
both levels from synthesis to GDS, through the ECO stage and the partition's
views, in 2 minutes 49 seconds, but the sign-off command refused the two flags
together (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``). That call was stopped, and ``make -k signoff
THREADS=12`` was started again on the same build folder. The content stamps
found every stage up to date, so the second call went straight to the
sign-off runs. The release runs followed as runs of their own
(``release-1.0``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time
   * - partition synthesis to GDS, ECO and three views
     - 18:59:06
     - 1 min 26 s
   * - cluster synthesis to GDS and ECO
     - 19:00:32
     - 1 min 23 s
   * - partition sign-off run (``-j 12``)
     - 19:09:27
     - 15 min 56 s
   * - cluster sign-off run (``-j 12``), DRC the longest check
     - 19:25:23
     - 47 min 32 s
   * - own checks, in the order of the Makefile
     - 20:12:55
     - 24 min 22 s

Sign-off lines
--------------

Partition::

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  macros       15 of 15 items passed, 98 s
   PASS  crossings    2 of 2 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  corners      11 of 11 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  bench        15 of 15 items passed, 449 s
   PASS  routing      5 of 5 items passed, 453 s
   PASS  exceptions   3 of 3 items passed, 504 s
   PASS  constrained  19 of 19 items passed, 504 s
   PASS  clocks       10 of 10 items passed, 504 s
   PASS  sdc          20 of 20 items passed, 505 s
   PASS  gatesim      24 of 24 items passed, 686 s
   PASS  drc          3 of 3 items passed, 702 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 768 s
   PASS  power        3 of 3 items passed, 808 s
   PASS  ir           2 of 2 items passed, 877 s
   PASS  rtl          7 of 7 items passed, 954 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cluster::

   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  crossings    8 of 8 items passed, 71 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  rtl          6 of 6 items passed, 72 s
   PASS  parasitics   3 of 3 items passed, 81 s
   PASS  electrical   19 of 19 items passed, 81 s
   PASS  corners      11 of 11 items passed, 82 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  bench        13 of 13 items passed, 213 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  gatesim      18 of 18 items passed, 302 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  exceptions   3 of 3 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 446 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  sdc          21 of 21 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 471 s
   PASS  macros       7 of 7 items passed, 471 s
   PASS  routing      5 of 5 items passed, 595 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  lvs          7 of 7 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 2836 s
           note: the deck ran on 276 of the die's 1378 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cabac_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ``lock`` checks passed against the locked limits, with the outlines'
area goals: the partition's die is 11,305.2 um2 (at most 11,306) and the
cluster's 135,210.3 um2 (at most 135,211).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Cluster
   * - setup slack, SS
     - +41.2 ps
     - +38.2 ps
   * - hold slack, worst corner (FF)
     - +7.2 ps
     - +7.5 ps
   * - clock latency at SS, skew, slew at TT
     - 256 ps, 19.6 ps, 24.3 ps
     - 566 ps, 32.7 ps, 23.4 ps
   * - static IR drop at the workload's power
     - 0.32% at 40.86 mW
     - 1.57% at 331.26 mW
   * - synthesized cells, placed cells
     - 33,468; 38,644
     - 5,910; 15,038
   * - cell area, die
     - 5,494.8 um2; 106.272 x 106.380 um
     - 1,783.7 um2; 520.56 x 259.74 um
   * - wire length, vias
     - 231,177 um; 407,985
     - 441,581 um; 165,849
   * - DRC markers beyond the stock rules
     - 0 in 36 of 121 windows
     - 0 in 276 of 1,378 windows
   * - bench throughput (``test=workload``)
     - 396 pixels per kcycle
     - 3,158 pixels per kcycle
   * - lines and branches covered, mutants caught
     - 99.6%, 98.4%, 96.7%
     - 99.2%, 97.5%, 90.0%

Own checks
----------

All passed in the same call (make exit status 0, 1 h 27 min 50 s for the
second call in all, at most 10.5 GB in one process)::

   scan: 8 chains shifted, pass                      (partition, 827 or 828 flops each)
   scan: 17 chains shifted, pass                     (cluster, 3,416 or 3,417 flops and one of 81)
   bist: 40 macros pass
   bist: the fault is reported at partition 5 macro 4 alone   (and four more planted faults)
   forwarding: 320 bins on one context taken by the syntax link in 320 cycles
   forwarding: worst 1 cycles a bin over 321 bins after a bin on their context
   snapshot latency: worst 42 cycles over 17 moves
   xcheck: cabac_partition, 13 control outputs known for 20 cycles after reset, pass
   xcheck: cabac_cluster, 8 control outputs known for 20 cycles after reset, pass
   flat slow: 69 drivers unannotated, 0 partly annotated; unexplained 0
   flat slow: setup 56.8 ps, hold 22.6 ps
   flat fast: setup 301.4 ps, hold 7.1 ps
   placed: 7 passed, 0 failed                        (each level)
   floorplan: 20 passed, 0 failed                    (partition; SLVT 3.5%, 59.1% placed)
   floorplan: 36 passed, 0 failed                    (cluster; SLVT 10.4%, channels 10.8 um)
   VDD: worst drop 6.55 mV, 1.040% of 0.63 V         (grid only, each partition a sink)
   PASS VDD: worst 15.30 mV, 2.429% of 0.63 V against 3.0%, P5 ... u_snapshot_unit.u_outgoing.u_macro
   PASS VSS: worst 13.29 mV, 2.109% of 0.63 V against 3.0%, P7 ... u_snapshot_unit.u_outgoing.u_macro
   Verdict: EQUIVALENT (exit 0)                      (placed partition against its RTL)

The bad-input half of the BIST and floorplan checks ran as part of these
targets and failed as it must (a planted stuck cell, a turned macro). The
exact IR figures equal those of ``ir-exact-1`` to 0.01 mV: the ECO stage
changed no supply wiring, and the power tables differ by under 0.1%.


Against the stage-by-stage builds
---------------------------------

Both outlines are the same as in the stage-by-stage builds: the partition's
floorplan again gave a core of 104.112 x 104.220 um, and a second fresh
build (``build/b2`` of commit b292e8d) gave the same ECO figures to the
0.1 ps. The differences from ``signoff-partition-4`` and ``signoff-cluster-3``
all come from the ECO stage, which those runs did not have. Setup rose from
+30.8 to +41.2 ps (partition) and from +11.7 to +38.2 ps (cluster); cell area
rose by 0.7% and 1.6% with the hold buffers that it adds; the cluster's
clock latency at SS fell from 591 to 566 ps and its skew rose from 25.5 to
32.7 ps, a change whose cause was not traced. Power moved by under 0.1%.
