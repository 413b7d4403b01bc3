Release 1.0
===========

Release 1.0 is built from commit 50c5cf4: the clean build of
``signoff-clean-1``, in a fresh clone with an empty build folder. The release
commit named in the README adds only records and documents to it (``runs/``,
``doc/``, the README and ``runs/signoff.csv`` with the figures that the clean
run recorded), so ``make signoff`` and ``make handoff`` at the release commit
rebuild the same databases.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on both levels, on the clean
build, after the recording runs of ``signoff-clean-1``. The release bars
compare every main figure with ``runs/signoff.csv`` and fail on any open item.

Partition (``-j 4``, 34 min 31 s, beside the cluster's recording run)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  crossings    2 of 2 items passed, 610 s
   PASS  parasitics   3 of 3 items passed, 746 s
   PASS  electrical   19 of 19 items passed, 746 s
   PASS  corners      11 of 11 items passed, 747 s
   PASS  slack        36 of 36 items passed, 748 s
   PASS  routing      5 of 5 items passed, 754 s
   PASS  rtl          7 of 7 items passed, 1228 s
   PASS  power        3 of 3 items passed, 1287 s
   PASS  exceptions   3 of 3 items passed, 1290 s
   PASS  clocks       10 of 10 items passed, 1290 s
   PASS  constrained  19 of 19 items passed, 1290 s
   PASS  sdc          20 of 20 items passed, 1291 s
   PASS  coverage     3 of 3 items passed, 1361 s
   PASS  bench        15 of 15 items passed, 1366 s
   PASS  macros       15 of 15 items passed, 1507 s
   PASS  ir           2 of 2 items passed, 1509 s
   PASS  gatesim      24 of 24 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  mutants      2 of 2 items passed, 2059 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cabac_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cluster (``-j 10``, 60 min 21 s, partly beside a CI rehearsal)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  crossings    8 of 8 items passed, 82 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   19 of 19 items passed, 94 s
   PASS  corners      11 of 11 items passed, 95 s
   PASS  slack        36 of 36 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  rtl          6 of 6 items passed, 119 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  bench        13 of 13 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 431 s
   PASS  exceptions   3 of 3 items passed, 437 s
   PASS  constrained  19 of 19 items passed, 456 s
   PASS  sdc          21 of 21 items passed, 463 s
   PASS  macros       7 of 7 items passed, 478 s
   PASS  gatesim      18 of 18 items passed, 509 s
   PASS  power        4 of 4 items passed, 515 s
   PASS  coverage     3 of 3 items passed, 518 s
   PASS  routing      5 of 5 items passed, 590 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  lvs          7 of 7 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 1990 s
   PASS  drc          3 of 3 items passed, 3615 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cabac_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views
--------------

``make handoff THREADS=4`` on the clean build took 48 s and wrote 44 files,
271.7 MB, into ``build/handoff/``. Its manifest gives each file's size,
SHA-256, source, the log of the run that produced it, and the commit; it
records the working tree as modified in one path, ``runs/signoff.csv``,
which the recording runs had rewritten. The cluster's GDS holds eight
placements of the partition with its layout. The three memory cells have no
layout in either GDS, so the chip must merge the memories' own layouts.
Files with the first 12 digits of their SHA-256::

   cabac_cluster/cabac_cluster.gds                              99759468  a55d27d001a4
   cabac_cluster/cabac_cluster.lef                                299751  67af19ef85db
   cabac_partition/cabac_partition.gds                          58297304  46be2f82c858
   cabac_partition/cabac_partition.lef                             56648  48a7a5ce3a7e
   cabac_partition/cabac_partition_slow.lib                       855347  ee4c483eb68c
   cabac_partition/cabac_partition_typical.lib                    831147  f7c28825b4af
   cabac_partition/cabac_partition_fast.lib                       882621  c21107c0e40c
   cabac_partition/cabac_partition.v                             6606923  eb0a08f4310a
   cabac_partition/cabac_partition.spef                         43580894  58e5bbd7e485
   cabac_partition/sdc/cabac_partition.func.sdc                     1678  852e7addbaba
   cabac_partition/sdc/cabac_partition.shift.sdc                    1291  5e06ca1d4e0a
   cabac_partition/sdc/cabac_partition_common.sdc                    930  c8ff916195f2
   cabac_cluster/cabac_cluster.v                                 6979125  d5952b184615
   cabac_cluster/cabac_cluster.spef                             47546685  d35b9d54a069
   cabac_cluster/sdc/cabac_cluster.func.sdc                         2639  e4984e9fea26
   cabac_cluster/sdc/cabac_cluster.shift.sdc                        2299  99582e7ccacf
   cabac_cluster/sdc/cabac_cluster_common.sdc                       1562  9f617c8dbb70
   cabac_partition/sdc/resolved/cabac_partition.func.slow.sdc     154719  b756798b4f3e
   cabac_partition/clock/cabac_partition.func.slow.rpt              1961  543a306c0c83
   cabac_partition/sdc/resolved/cabac_partition.func.typical.sdc     150717  2aa82383eaaa
   cabac_partition/clock/cabac_partition.func.typical.rpt           1964  6efb03442e4c
   cabac_partition/sdc/resolved/cabac_partition.func.fast.sdc     150663  bf81103f89ce
   cabac_partition/clock/cabac_partition.func.fast.rpt              2015  f76a9ab223ba
   cabac_partition/sdc/resolved/cabac_partition.shift.slow.sdc     155074  3b0b3ec1f5ef
   cabac_partition/clock/cabac_partition.shift.slow.rpt             1962  b0a1ec14d38b
   cabac_partition/sdc/resolved/cabac_partition.shift.typical.sdc     151072  3dfcd8a59118
   cabac_partition/clock/cabac_partition.shift.typical.rpt          1965  264d062d996a
   cabac_partition/sdc/resolved/cabac_partition.shift.fast.sdc     151018  f3627f968735
   cabac_partition/clock/cabac_partition.shift.fast.rpt             2016  4b3fd62624a2
   cabac_cluster/sdc/resolved/cabac_cluster.func.slow.sdc         804208  eeda3c2b0548
   cabac_cluster/clock/cabac_cluster.func.slow.rpt                  4450  3be2aaf5a549
   cabac_cluster/sdc/resolved/cabac_cluster.func.typical.sdc      804268  4c075bf90e6d
   cabac_cluster/clock/cabac_cluster.func.typical.rpt               4430  ec2884498f61
   cabac_cluster/sdc/resolved/cabac_cluster.func.fast.sdc         804208  1eaa9aaf42b5
   cabac_cluster/clock/cabac_cluster.func.fast.rpt                  4381  6b6e63b2f4b6
   cabac_cluster/sdc/resolved/cabac_cluster.shift.slow.sdc        805929  af6ca0b6794c
   cabac_cluster/clock/cabac_cluster.shift.slow.rpt                 4451  49ecd1d3899d
   cabac_cluster/sdc/resolved/cabac_cluster.shift.typical.sdc     805989  7d13b18cd2ed
   cabac_cluster/clock/cabac_cluster.shift.typical.rpt              4431  1ec6fdb912d0
   cabac_cluster/sdc/resolved/cabac_cluster.shift.fast.sdc        805929  135232678aa0
   cabac_cluster/clock/cabac_cluster.shift.fast.rpt                 4382  a96d0e204dc8
   cabac_cluster/ir/ir_exact.txt                                    2703  6805ec32da15
   cabac_cluster/ir/ir_exact_VDD.png                              112166  04873503fb2c
   cabac_cluster/ir/ir_exact_VSS.png                              119713  bf5cfbc60beb


Times and thread counts
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - both levels from an empty build folder to GDS, ECO and views
     - 12
     - 2 min 49 s
   * - partition sign-off run, recording
     - 12
     - 15 min 56 s
   * - cluster sign-off run, recording
     - 12
     - 47 min 32 s
   * - own checks of ``make signoff``
     - 4 to 12
     - 24 min 22 s
   * - ``make handoff``
     - 4
     - 48 s
   * - partition release run
     - 4
     - 34 min 31 s
   * - cluster release run
     - 10
     - 60 min 21 s

The release runs and the own checks ran side by side with other runs, so
their times are longer than alone.

Not run
-------

* ``make model`` (the Murphi models) was not run on this commit; its last
  run is the one the design review cites.
* The DRC deck read 36 of the partition's 121 windows and 276 of the
  cluster's 1,378, the sample that the sign-off command draws. The other
  windows of this layout were not read.
* No bump or package resistance, no dynamic drop, and no timing of the
  memories beyond their typical-only models.
* The seven mutants that survive the sign-off command's draw are not proved
  equivalent (``signoff/pending``).
