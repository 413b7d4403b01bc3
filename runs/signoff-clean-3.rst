Clean sign-off run of releases 1.0.1 and 1.1, in one call
=========================================================

This is the run of record for release 1.0.1 (the partition and the released
cluster) and release 1.1 (the ECO's cluster). A fresh clone of commit
7b50f47, with an empty build folder and ``../shared`` beside it for the lock
check, ran ``make -k signoff THREADS=6`` from 08:56 on 2026-12-21, as one
call, on a machine that ran nothing else until 11:18 (a CI rehearsal then
shared it). The call ended with make exit status 0 after 10,193 s (2 h 50 min).

Commit 7b50f47 differs from commit 8f5e685, which the README named as both
releases before, only in the records and the DRC row, and in one line of the
partition's sign-off configuration (``patience = 4``, which the two cluster
configurations already had). No RTL, bench, constraint, layout script or
limit differs.

The attempt before it
---------------------

A fresh clone of 8f5e685 ran ``make -k signoff THREADS=8 SIGNOFF_JOBS=2``
from 07:14, at a lower priority beside the cluster's DRC draws of seeds 3
and 4 (``drc-draws-1``), which took 14 of the machine's 15 cores; the load
stood at 26. The partition's run ended in SIGNOFF FAIL with one check in
error::

   ERROR rtl          0 of 1 items passed, 1237 s
           error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out); ...
   SIGNOFF FAIL cabac_partition (not signed off): 27 passed; failed: rtl; ...

By the times of the files that it wrote, the RTL check's read of the
partition's sources took about 4 minutes in this run, on an idle machine,
and about 12 in ``signoff-clean-2``, which shared the machine with DRC
draws and a CI rehearsal: close to the time-out of 15. The partition's
configuration now has ``patience = 4``, like the clusters'. That attempt was
stopped at 08:56, while both clusters' runs were going, and nothing of it is
counted; on its own, that failure says only that the time-out was too short
for a loaded machine.

Sign-off lines
--------------

Partition, 28 checks, at ``-j 6`` beside the mutant proofs
(``mutants: 14 passed, 0 failed``); the five longest checks::

   PASS  gatesim      24 of 24 items passed, 1116 s
   PASS  power        3 of 3 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1155 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  mutants      2 of 2 items passed, 1296 s
   SIGNOFF PASS cabac_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0.1 cluster and release 1.1 cluster, side by side at ``-j 6``
each::

   PASS  mutants      2 of 2 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 5264 s
   SIGNOFF PASS cabac_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  mutants      2 of 2 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 5169 s
   SIGNOFF PASS cabac_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

Every figure of the three reports (89, 97 and 102 figures) equals that of
``signoff-clean-2``, except the wall time of the RTL simulation
(``rtl_simulation_s``). The comparison read both runs' ``report.json``
figure by figure. The GDS files have the same MD5 checksums as those of
``signoff-clean-2`` and of the build that the DRC draws read
(release 1.0.1 cluster ``a906fd8c...``, release 1.1 cluster
``76b61ebd...``, partition ``300b6d02...``). The table of
``signoff-clean-2`` therefore stands for this run too.

The stages printed what ``signoff-clean-2`` printed: partition ECO stage
``529 cells added, 0 removed, 74 resized, 3 moved; 1220 nets rerouted``,
cluster ECO stage ``121 cells added, 0 removed, 60 resized, 1 moved; 335
nets rerouted``, row tag ECO ``608 cells added, 0 start cells moved, 0
resized``.

Own checks
----------

The fourth phase ran the project's own checks on both clusters::

   scan: 8 chains shifted, pass                      (partition, 827 or 828 flops)
   scan: 17 chains shifted, pass                     (release 1.0.1: 3,416 or 3,417 and 81)
   scan: 17 chains shifted, pass                     (release 1.1: 3,423 and 81)
   bist: 40 macros pass                              (both clusters; five planted faults each
                                                      reported at their memory alone)
   snapshot latency: worst 42 cycles over 17 moves   (both clusters)
   forwarding: 320 bins on one context taken by the syntax link in 320 cycles
   xcheck: cabac_partition, 13 control outputs known for 20 cycles after reset, pass
   xcheck: cabac_cluster, 8 control outputs known for 20 cycles after reset, pass
   flat slow: setup 56.8 ps, hold 22.6 ps            (both clusters)
   flat fast: setup 301.4 ps, hold 7.1 ps            (release 1.0.1)
   flat fast: setup 293.2 ps, hold 6.1 ps            (release 1.1)
   flat: unexplained 0 at the cluster, 0 in partitions
   floorplan: 20 passed, 0 failed                    (partition; the turned-macro input failed)
   floorplan: 36 passed, 0 failed                    (both clusters)
   VDD: worst drop 6.55 mV, 1.040% of 0.63 V         (make ir-grid)
   PASS VDD: worst 7.14 mV, 1.133% ... P5            (make ir-exact, specification's load)
   PASS VSS: worst 7.56 mV, 1.200% ... P5
   PASS VDD: worst 15.30 mV, 2.429% ... P5           (conservative load)
   PASS VSS: worst 13.29 mV, 2.109% ... P7
   PASS VDD: worst 15.31 mV, 2.430% ... P5           (release 1.1, conservative load; its
   PASS VSS: worst 13.29 mV, 2.110% ... P7            specification's load as release 1.0.1's)
   equivalence of the placed partition: EQUIVALENT (exit 0)

The ECO's partition netlist is the release's, so its partition-level checks
are the same runs.

Times
-----

By the times of the files that it wrote: the build of both levels and the
ECO, from synthesis to GDS, took 08:56 to 08:59; the partition's phase ended
at 09:21, the clusters' phase at 10:49, and the own checks at 11:46.
