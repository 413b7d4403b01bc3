1.1 GHz grade: sign-off and own checks
======================================

The sign-off command's whole runs of both levels of the grade, and the
project's own checks on the grade's final netlists and layouts, on the build
of ``grade-1100-closure-1`` (commit 921999c and the flat check's rule for
unused sums, commit 440e81d), 2026-12-21. The runs wrote their figures with
``--record`` (``runs/signoff.csv``, commits ae5dcda and 5402783).

Sign-off
--------

``make GRADE=1100 signoff-partition`` (``-j 6``) and
``make GRADE=1100 signoff-cluster`` (``-j 5``, beside other runs):

.. code-block:: text

   cabac_partition_1100
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1351 s
   PASS  coverage     3 of 3 items passed
   SIGNOFF PASS cabac_partition_1100: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

   cabac_cluster_1100
   PASS  frozen       4 of 4 items passed
   FAIL  bench        13 of 14 items passed
         fail run/test=registers: BENCH FAIL: cycle 73042: STATUS 00000000: BIST
         start in traffic not marked refused
   ERROR coverage     1 of 2 items passed
         error run: run test=registers of cabac_cluster_tb does not pass
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 7548 s
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL cabac_cluster_1100 (not signed off): 28 passed; failed: bench,
     coverage; not applicable: antenna, rebuilt, faults, record

The cluster's run started before its two failed items were listed in
``signoff/pending`` (commits d6c8e09 and 5402783), so it ended in FAIL; with
the list in place the same failures are open items and the verdict is OPEN,
which is no sign-off either. The cause is the locked bench's ``registers``
run at 0.909 ns (design review, G1). No whole run of the cluster was made
after the rows were listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Cluster
   * - setup slack, SS (``func``)
     - +32.3 ps
     - +25.6 ps
   * - hold slack, worst corner
     - +8.1 ps (FF)
     - +12.9 ps (FF)
   * - setup slack, FF and TT
     - +139.2 ps, +104.1 ps
     -
   * - power, workload at TT, as the sign-off command counts it
     - 45.10 mW (memories 31.67 mW: Liberty and the assumed 13.28 mW)
     - 365.98 mW
   * - power goal
     - at most 48 mW
     - at most 385 mW
   * - static IR drop at peak
     - 0.36% (2.49 mV) against 0.4%
     - 1.73% (12.10 mV) against 2.0%
   * - clock: mean arrival at SS, skew, worst slew at TT
     - 259 ps, 15.9 ps, 24.2 ps
     - 581 ps, 15.8 ps, 19.4 ps
   * - port skew
     - 8.0 ps
     - 7.3 ps
   * - cells: synthesized, placed logic
     - 33,427, 33,316
     - 6,282 of the top's own, 6,187
   * - utilization
     - 62.0%
     - 72.0%
   * - throughput, bench ``test=workload``
     - 396 pixels per 1,000 cycles
     - 3,158
   * - lines covered, mutants caught
     - 99.6%, 96.7% (control 100%)
     - not measured (G1), 90.0% (control 85.0%)
   * - DRC
     - 0 beyond the stock rules, 23,934 stock markers in 36 windows
     - 0 beyond the stock rules, 398,634 stock markers in 276 windows

Own checks
----------

``make GRADE=1100 own-checks-layout`` and, after the flat check's rule was
added, ``make GRADE=1100 flat-timing floorplan-check ir-grid equiv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, partition (``scan-check-partition``)
     - 8 chains of 827 or 828 flops, 0 bits wrong
   * - scan shift, cluster
     - chains 0 to 15 of 3,422 or 3,423 flops, chain 16 of 81, 0 bits wrong
   * - BIST of all 40 memories on the final netlists
     - 40 pass; five planted faults (every memory kind) each reported at its
       memory alone; the pass run on a faulty model fails
   * - snapshot move and same-context bins (``latency-netlist``)
     - worst 42 cycles over 17 moves; 320 bins on one context in 320 cycles
   * - row tag registers on the final netlist (``row-tags-netlist``)
     - the grade's cluster reads as the interface specifies; release 1.0.1's
       netlist, without the registers, fails ("ROW_TAG_01 unchanged by the
       move of partition 0")
   * - four-state reset (``xcheck-partition``, ``xcheck-cluster``, the
       cluster on the patched sources)
     - 13 and 8 control outputs known for 20 cycles after reset
   * - flat timing across the hierarchy, SS
     - setup +40.1 ps, hold +29.1 ps; 0 drivers unexplained
   * - flat timing across the hierarchy, FF
     - setup +232.0 ps, hold +5.7 ps
   * - floorplan and scan targets
     - partition 20 of 20, cluster 36 of 36; SLVT 4.6% and 10.0% of the
       placed logic cells; channels 10.80 um; a turned macro fails
   * - grid-only IR run (``ir-grid``)
     - VDD 1.040% (P6), VSS 1.021%
   * - exact IR run of both levels at 1.25 times peak (``ir-exact``), the
       specification's load (273.57 mW: 8 x 33.39 mW in the partitions, each
       memory at its assumed power alone, and 6.43 mW in the top's cells)
     - VDD 1.220% (7.69 mV, P5 at its outgoing snapshot memory), VSS 1.321%
       (8.32 mV, P5 at a substream memory), against 3.0%
   * - the same at the conservative load (each memory at its Liberty power
       and its assumed power together, as the sign-off command counts it)
     - VDD 2.696% (16.99 mV, P5 at its outgoing snapshot memory), VSS 2.305%
       (14.52 mV, P7 at its outgoing snapshot memory), against 3.0%
   * - equivalence of the placed partition with the RTL
     - equivalent, ``scan_en`` at 0

Hand-off
--------

``make handoff GRADE=1100`` on the same build wrote 49 files (266.6 MB) into
``build/handoff_1100`` with their manifest: both levels' GDS (the cluster's
with eight placements of the partition's layout), the partition's LEF and
Liberty at SS, TT and FF, both netlists and SPEF, the grade's constraint
files per level with the file that holds the period, the resolved SDC and
the clock latency report per level, mode and corner, and the exact IR
tables and maps per rail at both loads.

.. image:: cluster_1100_final.png
   :alt: The grade's routed cluster, M4 to M7

Rebuild from a fresh clone
--------------------------

``make BUILD=<empty folder> GRADE=1100 THREADS=6 gds views`` in a fresh
clone of commit 06fe9b6 rebuilt the grade's partition from synthesis to GDS
with the same ECO-stage figures (520 cells added, setup +31.7 ps, hold
+8.8 ps), the same three timing views, byte for byte, and the same GDS
checksum as the build above,
``bffe85328828ea8d55bcf096e1df5af0``. The grade's cluster, which needs
release 1.1's routed cluster first, was not rebuilt so.
