Clean sign-off run of releases 1.0.1 and 1.1
============================================

This is the run of record for release 1.0.1 (the partition and the released
cluster) and release 1.1 (the ECO's cluster). A fresh clone of commit
1b8522f, with an empty build folder and ``../shared`` beside it for the lock
check, ran ``make -k -j3 signoff THREADS=6`` at 03:13. Every figure in the
README's table comes from this build unless the table names another run.

The run did not go through in one call, and what happened is kept here.

* The build reproduced release 1.0's databases exactly: the partition's and
  the cluster's ECO stages printed the same figures as ``signoff-clean-1``
  (partition ``529 cells added ... after setup 44.0 ps``, cluster ``121
  cells added ... after setup 38.7 ps``), and the partition's timing views
  have the same checksums as those of a build made with eight threads that
  morning. Thread counts 6 and 8 gave the same layouts.
* The ECO's branch stopped at once, because its stamp named
  ``3_place.log``, which no make rule writes. Commit f431728 fixed the rule
  and runs ``make signoff`` in phases. The clone was moved to that commit,
  which changes only make rules, and ``make eco-gds eco-synth eco-design``
  and ``make signoff-cluster-eco`` ran in the same build folder. The content
  stamps found the release's stages up to date.
* The cluster's sign-off run was killed by the kernel for lack of memory
  47 minutes in, while the ECO's sign-off run, two DRC draws and a CI
  rehearsal shared the machine (``Out of memory: Killed process ...
  (python3)``). It was started again alone with ``make signoff-cluster``.
* Two makes that checked one content stamp at the same moment raced on its
  temporary file, so one of them failed and the other synthesized the
  partition again (the same netlist, so no later stage was redone). Commit
  19bf1b2 gives each stamp check a file of its own. The own checks then ran
  as ``make -k own-checks`` and as the ECO's own-check targets.
* The ECO's four-state check took the patched file list with its newlines
  and failed to start; the ECO's own checks are now separate targets, and the
  rest ran after the fix.

Sign-off lines
--------------

Partition, 28 checks, 2,340 s at ``-j 6``::

   PASS  lvs          7 of 7 items passed, 316 s
   PASS  slack        36 of 36 items passed, 559 s
   PASS  bench        15 of 15 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 1740 s
   PASS  coverage     3 of 3 items passed, 1780 s
   PASS  gatesim      24 of 24 items passed, 1896 s
   PASS  drc          3 of 3 items passed, 2150 s
   PASS  mutants      2 of 2 items passed, 2294 s
   PASS  rtl          7 of 7 items passed, 2340 s
   SIGNOFF PASS cabac_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0.1 cluster, 29 checks, in the second call (``make signoff-cluster``,
started at 04:24)::

   PASS  equiv        6 of 6 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 519 s
   PASS  bench        13 of 13 items passed, 526 s
   PASS  slack        36 of 36 items passed, 558 s
   PASS  clocks       16 of 16 items passed, 798 s
   PASS  gatesim      18 of 18 items passed, 898 s
   PASS  lvs          7 of 7 items passed, 1107 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 2919 s
   PASS  drc          3 of 3 items passed, 5959 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cabac_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.1 cluster (the ECO), 30 checks, 5,691 s for its DRC::

   PASS  frozen       7 of 7 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  rtl          6 of 6 items passed, 530 s
   PASS  bench        14 of 14 items passed, 1034 s
   PASS  coverage     3 of 3 items passed, 1133 s
   PASS  gatesim      20 of 20 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 2344 s
   PASS  drc          3 of 3 items passed, 5691 s
   SIGNOFF PASS cabac_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Cluster, release 1.0.1
     - Cluster, release 1.1
   * - setup, SS
     - +41.2 ps
     - +38.2 ps
     - +36.4 ps
   * - hold, worst corner
     - +7.2 ps (FF)
     - +7.5 ps
     - +6.3 ps
   * - clock latency, skew, slew (TT)
     - 256 ps, 19.6 ps, 24.3 ps
     - 566 ps, 32.7 ps, 23.4 ps
     - 568 ps, 41.1 ps, 40.4 ps
   * - IR drop at peak, sign-off (conservative load)
     - 0.32% at 40.86 mW
     - 1.57% at 331.26 mW
     - 1.57% at 331.42 mW
   * - throughput, workload run
     - 396 pixels per kcycle
     - 3,158
     - 3,158
   * - lines covered, mutants caught (control)
     - 99.6%, 96.7% (100%)
     - 99.2%, 90.0% (85.0%)
     - 99.3%, 90.0% (85.0%)
   * - DRC markers beyond the stock rules
     - 0 (24,061 stock)
     - 0 (402,783 stock)
     - 0 (402,981 stock)
   * - synthesized cells
     - 33,468
     - 5,910
     - 6,283
   * - ECO figures
     -
     -
     - 608 cells added, 0 moved, 0 removed, 0 resized, 980 nets rerouted

Every release figure equals that of ``signoff-clean-1``, as the databases are
the same.

Own checks
----------

The release's own checks ran as ``make -k own-checks`` (22 min 39 s, the
exact IR run left out because the cluster's power table was not yet
written) and then ``make ir-exact``; the ECO's as ``eco-scan-bist`` and then
``make -k eco-xcheck eco-flat eco-floorplan eco-ir``. Every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1 (ECO)
   * - scan shift
     - ``scan: 8 chains shifted, pass`` (827 and 828 flops),
       ``scan: 17 chains shifted, pass`` (3,416 and 3,417, and 81)
     - ``scan: 17 chains shifted, pass`` (3,423 each, and 81)
   * - BIST of 40 macros on the final netlists
     - ``bist: 40 macros pass``; five planted faults, each reported at its
       memory alone
     - the same on the ECO's netlist
   * - latency
     - ``snapshot latency: worst 42 cycles over 17 moves``; ``forwarding: 320
       bins on one context taken by the syntax link in 320 cycles``
     - ``snapshot latency: worst 42 cycles over 17 moves``
   * - four-state reset
     - both levels pass
     - cluster passes (8 control outputs known for 20 cycles)
   * - flat timing
     - SS setup +56.8 ps, hold +22.6 ps; FF setup +301.4 ps, hold +7.1 ps;
       0 unexplained drivers
     - SS setup +56.8 ps, hold +22.6 ps; FF setup +293.2 ps, hold +6.1 ps;
       0 unexplained drivers
   * - floorplan and scan targets
     - partition 20 passed, cluster 36 passed; the turned bin queue fails as
       it must
     - 36 passed on the routed DEF (SLVT 6.5% of 15,645 logic cells,
       channels 10.8 um, chains 3,421 to 3,421 as traced, 0 signal shapes
       above M7)
   * - exact IR, specification's load
     - VDD 7.14 mV (1.133%), VSS 7.56 mV (1.200%), both in P5
     - VDD 7.14 mV (1.133%), VSS 7.56 mV (1.200%), both in P5
   * - exact IR, conservative load
     - VDD 15.30 mV (2.429%, P5), VSS 13.29 mV (2.109%, P7)
     - VDD 15.31 mV (2.430%, P5), VSS 13.29 mV (2.110%, P7)
   * - equivalence of the placed partition
     - equivalent
     - (the partition is release 1.0.1's)

The ECO's floorplan check first stopped on the routed DEF, at a wire method
that the database's wire object lacks, so its routing-layer rule could not
read routed wires. The rule now walks each wire through the wire decoder;
with M6 as the limit it fails on 31,826 shapes, as it must.

Hand-off
--------

``make handoff`` on this build wrote 47 files (272.0 MB) into
``build/handoff`` in 47 s. The manifest names each IR table and map by its
load:

::

   # cabac_cluster/ir/ir_exact.txt and its maps take the specification's peak load, each memory at its assumed power
   # cabac_cluster/ir/ir_exact_conservative.txt and its maps take each memory at its Liberty plus assumed power

``make handoff-eco`` wrote the release 1.1 views, 47 files (277.9 MB), into
``build/handoff_eco`` in 51 s: the ECO's merged GDS (with eight placements
of the partition's layout), the cluster's LEF, netlist, SPEF, SDC per mode
and resolved, latency reports and both loads' IR maps, beside the
partition's release 1.0.1 views. Both manifests name commit cec2d82 with
``runs/signoff.csv`` modified, which is the file that the recording runs of
this build wrote.

Not run
-------

* The release runs (``--release``) were not repeated; release 1.0's are in
  ``release-1.0``.
* Two of the four further DRC draws of the cluster were stopped
  (``drc-draws-1``).
