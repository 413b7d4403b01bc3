Runs
====

Each row is one run of the flow that decided something. Times are in ps at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty; hold is the worse of the slow and fast corners. Placement rows
use ideal clocks and placement parasitics, routing rows extracted parasitics
and the built tree, sign-off rows the sign-off command's own extraction.
Overflow is global placement's final density overflow; the router's
violations stand in the DRC column until a deck has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `lanes <lanes.rst>`_
     - partition
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 5,684 (two lanes)
   * - `partition-place-1 <partition-place-1.rst>`_
     - partition
     - placement
     - +33.6
     - 0
     - not run
     - 0.099
     - not run
     - 6,379
   * - `cluster-place-1 <cluster-place-1.rst>`_
     - cluster
     - placement
     - -40.5
     - -40.5
     - not run
     - 0.099
     - not run
     -
   * - `cluster-place-2 <cluster-place-2.rst>`_
     - cluster
     - placement
     - -19.5
     - -19.5
     - not run
     - 0.099
     - not run
     -
   * - `place-3 <place-3.rst>`_
     - partition
     - placement
     - +79.2
     - 0
     - not run
     - 0.099
     - not run
     - 6,386
   * - `place-3 <place-3.rst>`_
     - cluster
     - placement
     - +64.4
     - 0
     - not run
     - 0.099
     - not run
     - 91,897
   * - `ir-grid-1 <ir-grid-1.rst>`_
     - cluster
     - grid only
     -
     -
     -
     -
     -
     -
   * - `signoff-partition-1 <signoff-partition-1.rst>`_
     - partition
     - sign-off
     - +78.9
     - 0
     - +7.3
     -
     - pass
     - 10,851 core
   * - `route-2 to route-4 <partition-route.rst>`_
     - partition
     - routing
     - +26.7
     - 0
     - +7.2
     -
     - 0 router
     - 10,851 core
   * - `signoff-partition-2 <signoff-partition-2.rst>`_
     - partition
     - sign-off
     - +30.8
     - 0
     - +7.2
     -
     - pass
     - 10,851 core
   * - `cluster-route-1 <cluster-route-1.rst>`_
     - cluster
     - routing
     - -13.0
     - -81.5
     - +7.1
     -
     - 0 router
     -
   * - `ir-grid-2 <ir-grid-2.rst>`_
     - cluster
     - grid only
     -
     -
     -
     -
     -
     -
   * - `signoff-partition-3 <signoff-partition-3.rst>`_
     - partition
     - sign-off, clean build
     - +30.8
     - 0
     - +7.2
     -
     - pass
     - 10,851 core
   * - `cluster-route-2 <cluster-route-2.rst>`_
     - cluster
     - routing
     - +2.1
     - 0
     - +6.2
     -
     - 0 router
     - 128,540 core
   * - `flat-1 <flat-1.rst>`_
     - cluster, flat
     - routing
     - +33.4
     - 0
     - +5.8
     -
     -
     -
   * - `signoff-cluster-2 <signoff-cluster-2.rst>`_
     - cluster
     - sign-off
     - +39.0
     - 0
     - +5.9
     -
     - 0 beyond stock
     - 128,540 core
   * - `ir-hier-1 <ir-hier-1.rst>`_
     - cluster and partitions
     - IR, routed grids
     -
     -
     -
     -
     -
     -
   * - `signoff-cluster-3 <signoff-cluster-3.rst>`_
     - cluster
     - sign-off
     - +11.7
     - 0
     - +6.3
     -
     - 0 beyond stock
     - 128,540 core
   * - `signoff-partition-4 <signoff-partition-4.rst>`_
     - partition
     - sign-off, new bench
     - +30.8
     - 0
     - +7.2
     -
     - pass
     - 10,851 core
   * - `eco-1 <eco-1.rst>`_
     - partition
     - post-route ECO
     - +41.2
     - 0
     - +7.2
     -
     - 0 (router)
     -
   * - `eco-1 <eco-1.rst>`_
     - cluster
     - post-route ECO
     - +38.2
     - 0
     - +7.5
     -
     - 0 (router)
     -
   * - `flat-2 <flat-2.rst>`_
     - cluster and partitions, flat
     - annotation check
     - +33.4
     - 0
     - +6.6
     -
     -
     -
   * - `ir-exact-1 <ir-exact-1.rst>`_
     - cluster and partitions, flat
     - IR, routed grids
     -
     -
     -
     -
     -
     -
   * - `signoff-clean-1 <signoff-clean-1.rst>`_
     - partition
     - clean sign-off, 50c5cf4
     - +41.2
     - 0
     - +7.2
     -
     - 0 beyond stock
     - 10,851 core
   * - `signoff-clean-1 <signoff-clean-1.rst>`_
     - cluster
     - clean sign-off, 50c5cf4
     - +38.2
     - 0
     - +7.5
     -
     - 0 beyond stock
     - 128,543 core
   * - `release-1.0 <release-1.0.rst>`_
     - partition
     - release run, build of 50c5cf4
     - +41.2
     - 0
     - +7.2
     -
     - 0 beyond stock
     - 10,851 core
   * - `release-1.0 <release-1.0.rst>`_
     - cluster
     - release run, build of 50c5cf4
     - +38.2
     - 0
     - +7.5
     -
     - 0 beyond stock
     - 128,543 core
   * - `ir-exact-2 <ir-exact-2.rst>`_
     - cluster
     - exact IR, both memory loads
     -
     -
     -
     -
     -
     -
   * - `model-1 <model-1.rst>`_
     - top
     - Murphi model of the snapshot ring
     -
     -
     -
     -
     -
     -
   * - `mutant-proofs-1 <mutant-proofs-1.rst>`_
     - both
     - proofs of the mutant survivors
     -
     -
     -
     -
     -
     -
   * - `drc-draws-1 <drc-draws-1.rst>`_
     - both
     - further DRC draws, release layouts
     -
     -
     -
     -
     - 0 beyond stock
     -
   * - `eco-row-tags-1 <eco-row-tags-1.rst>`_
     - cluster
     - release 1.1 ECO, routed
     - +36.4
     - 0
     - +6.3
     -
     - 0 beyond stock
     - 128,543 core
   * - `signoff-clean-2 <signoff-clean-2.rst>`_
     - partition
     - clean sign-off, 1b8522f
     - +41.2
     - 0
     - +7.2
     -
     - 0 beyond stock
     - 10,851 core
   * - `signoff-clean-2 <signoff-clean-2.rst>`_
     - cluster, release 1.0.1
     - clean sign-off, 1b8522f
     - +38.2
     - 0
     - +7.5
     -
     - 0 beyond stock
     - 128,543 core
   * - `signoff-clean-2 <signoff-clean-2.rst>`_
     - cluster, release 1.1
     - clean sign-off, 1b8522f and f431728
     - +36.4
     - 0
     - +6.3
     -
     - 0 beyond stock
     - 128,543 core
   * - `signoff-clean-3 <signoff-clean-3.rst>`_
     - partition
     - clean sign-off in one call, 7b50f47
     - +41.2
     - 0
     - +7.2
     -
     - 0 beyond stock
     - 10,851 core
   * - `signoff-clean-3 <signoff-clean-3.rst>`_
     - cluster, release 1.0.1
     - clean sign-off in one call, 7b50f47
     - +38.2
     - 0
     - +7.5
     -
     - 0 beyond stock
     - 128,543 core
   * - `signoff-clean-3 <signoff-clean-3.rst>`_
     - cluster, release 1.1
     - clean sign-off in one call, 7b50f47
     - +36.4
     - 0
     - +6.3
     -
     - 0 beyond stock
     - 128,543 core
   * - `grade-1100-closure-1 <grade-1100-closure-1.rst>`_
     - partition, 1.1 GHz grade
     - release 1.0.1's layout timed at 0.909 ns
     - -57.4
     - -2,822
     - +22.6
     -
     - not run
     - 10,851 core
   * - `grade-1100-closure-1 <grade-1100-closure-1.rst>`_
     - cluster flat, 1.1 GHz grade
     - release 1.1's layout timed at 0.909 ns
     - -39.2
     - -4,129
     - +22.6
     -
     - not run
     - 128,543 core
   * - `grade-1100-closure-1 <grade-1100-closure-1.rst>`_
     - partition, 1.1 GHz grade
     - placement, tree, routing, ECO stage at 0.909 ns
     - +40.5, +2.4, +27.7, +31.7
     - 0
     - +8.8
     - 0.099
     - 0 router violations
     - 10,851 core
   * - `grade-1100-closure-1 <grade-1100-closure-1.rst>`_
     - cluster, 1.1 GHz grade
     - placement, tree, routing, ECO stage at 0.909 ns
     - -66.1, -3.7, +6.8, +37.4
     - -778 at placement, then 0
     - +13.3
     - 0.099
     - 0 router violations
     - 128,543 core
   * - `grade-1100-signoff-1 <grade-1100-signoff-1.rst>`_
     - partition, 1.1 GHz grade
     - sign-off, SIGNOFF PASS
     - +32.3
     - 0
     - +8.1
     -
     - 0 beyond stock
     - 10,851 core
   * - `grade-1100-signoff-1 <grade-1100-signoff-1.rst>`_
     - cluster, 1.1 GHz grade
     - sign-off, 28 passed, bench and coverage failed (G1)
     - +25.6
     - 0
     - +12.9
     -
     - 0 beyond stock
     - 128,543 core
   * - `bench-registers-1 <bench-registers-1.rst>`_
     - cluster
     - bench
     - not timed
     -
     -
     -
     -
     -
   * - `drc-draws-3 <drc-draws-3.rst>`_
     - clusters, grade and ECO
     - DRC draws, seed 1
     -
     -
     -
     -
     - 0 beyond stock
     -
   * - `release-1.2-runs <release-1.2-runs.rst>`_
     - all five configurations, fresh clones of 0cd47f9
     - sign-off under the release bars, SIGNOFF PASS on each
     - +25.6 (grade's cluster)
     - 0
     - +6.3 (release 1.1's cluster)
     -
     - 0 beyond stock
     - as the configurations' earlier runs
   * - `faults-h-1 <faults-h-1.rst>`_
     - both levels, RTL
     - function checks of the six mends
     -
     -
     -
     -
     -
     - 12,338 partition outline at synthesis
   * - `release-1.3-runs <release-1.3-runs.rst>`_
     - both grades, fresh clones of c4ceec0 and a84bb59
     - sign-off, SIGNOFF OPEN on each (die-area goals pending)
     - +2.3 (grade's cluster)
     - 0
     - +7.3 (995 MHz partition)
     -
     - 0 beyond stock
     - 12,338 and 145,217
   * - `die-area-1 <die-area-1.rst>`_
     - partition
     - synthesis and floorplan, two attempts at the die-area goals
     - estimate only
     -
     -
     -
     -
     - 12,254 (attempt 1) and 11,282 (attempt 2) partition outline
   * - `release-1.4-runs <release-1.4-runs.rst>`_
     - both grades, fresh clones of 9585965
     - sign-off, SIGNOFF PASS on each
     - +21.4 (grade's cluster)
     - 0
     - +1.5 (grade's partition)
     -
     - 0 beyond stock
     - 11,282 and 134,930
   * - `drc-draws-4 <drc-draws-4.rst>`_
     - both levels, 995 MHz, release 1.4
     - DRC draws: partition seeds 1 to 4, cluster seed 1
     -
     -
     -
     -
     - 0 beyond stock; 94 of 121 and 424 of 1,352 windows read
     -
