Post-route ECO stage and the cluster's setup margin
==================================================

The cluster's whole sign-off run on the layout of f298b82 met setup at SS by
only 11.7 ps (``signoff-cluster-3``), the slimmest margin in the project. Its
worst paths all run from the north-edge link ports into a partition of the
north row, whose link pins face the spine, so the wire runs down the channel
between two partitions. The worst one, from ``signoff-cluster-3``::

   0.6283 ^ u_merger.g_spine[5].u_near.entry[1][30]$_DFFE_PP_/CLK   (reference)
   1.0283 ^ input external delay
   1.0692 ^ input2954/Y (BUFx2_ASAP7_75t_L)
   1.1340 ^ load_slew6943/Y (BUFx2_ASAP7_75t_R)
   1.2093 ^ rebuffer5561/Y (BUFx2_ASAP7_75t_R)
   1.2763 ^ load_slew7939/Y (BUFx2_ASAP7_75t_R)
   1.2797 ^ g_partition[1].u_partition/rate_req_data[8] (cabac_partition)
   0.0117   slack (MET)

Cause
-----

The top's clock tree was read first. The router's tree report on the same
layout gives 344 to 668 ps of latency over depths of 5 to 12 buffers, the
shallow end at the partitions' ``clk`` pins (about 300 ps) and the deep end at
the top's own registers. The partition's own tree adds 272 to 280 ps
(partition ``4_cts.log``), so the top's registers meet the partitions'
registers within the tree's skew, as the plan asks. A shallower top tree
would move the reference arrival, from which the port budgets count, earlier
by the same amount at every port. Inputs into a partition would gain that
amount and the partitions' outputs to the ports would lose it. At the router's
figures for this layout those two groups had 18.5 ps and 49.8 ps, so moving
the reference could at best balance them near 34 ps and would unbalance the
top's registers against the partitions'. The tree is not what limits these
paths.

The paths are chains of BUFx2 cells that timing repair placed over 160 um of
channel. Repair stopped at zero slack, as the flow asked, so nothing sized
them further.

Fix
---

A post-route stage (``flow/eco.tcl``, ``make eco`` and ``make cluster-eco``)
now reads each level's routed database, extracts its wires, and repairs slew,
capacitance, setup to a 40 ps margin and hold to 5 ps. Only new and resized
cells are legalized, and only the nets whose pins or cells changed are
rerouted. It prints its figures before and after and what it changed, and
runs in under a minute at each level. The router's timer on both corners
(``6_eco.log`` of a fresh build of commit b292e8d, ``build/b2``)::

   partition  eco: before setup 33.4 ps, hold 7.1 ps, tns 0.0 ps, slew 0, capacitance 0, fanout 0
   partition  eco: 529 cells added, 0 removed, 74 resized, 3 moved; 1220 nets rerouted
   partition  eco: after setup 44.0 ps, hold 7.1 ps, tns 0.0 ps, slew 0, capacitance 0, fanout 0
   cluster    eco: before setup 18.9 ps, hold 6.3 ps, tns 0.0 ps, slew 0, capacitance 0, fanout 0
   cluster    eco: 121 cells added, 0 removed, 60 resized, 1 moved; 335 nets rerouted
   cluster    eco: after setup 38.7 ps, hold 7.7 ps, tns 0.0 ps, slew 0, capacitance 0, fanout 0

Most of the added cells are hold buffers on endpoints that met hold by less
than the repair's allowance for coupling. The detailed router ended with no
violation at either level.

Results
-------

The sign-off command's slack, clocks and electrical checks on the same build
(``--only slack,clocks,electrical``), against the last whole runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Partition setup, SS
     - +30.8 ps (``signoff-partition-3``)
     - +41.2 ps
   * - Partition hold, worst corner
     - +7.2 ps
     - +7.2 ps (FF)
   * - Cluster setup, SS
     - +11.7 ps (``signoff-cluster-3``)
     - +38.2 ps
   * - Cluster hold, worst corner
     - +6.3 ps
     - +7.5 ps (FF)
   * - Cluster clock latency, SS
     - 591 ps
     - 566 ps
   * - Cluster clock skew
     - 25.5 ps
     - 32.7 ps

All three checks passed at both levels. These figures come from a build that
was not the clean run of record; that run gives the figures that the README
quotes.

Clock skew across the ECO stage
-------------------------------

The table above compares the ECO stage's output with ``signoff-cluster-3``,
a run of an older build, so it does not show what the stage itself does to
the tree. Both sides of the stage were therefore judged on one build: the
release 1.0 flow rebuilt on 2026-12-21 (commit a36161c). The routed cluster
before the stage (``5_route.odb``, written as DEF) and after it
(``6_final.def``) each went through the sign-off command's clocks check
alone (``--only clocks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage
     - After the stage
   * - Clock latency, SS
     - 565.87 ps
     - 565.83 ps
   * - Clock skew
     - 32.74 ps
     - 32.74 ps
   * - Port skew, SS
     - 23.83 ps
     - 23.78 ps

Each of the 242 clock nets of the two databases was compared with a short
script: every net has the same sinks, with the same cells in the same
places, and the same routed length. The stage resized 60 cells, added 121
and moved one, and none of them sits on a clock net. It rerouted 335 nets,
and no clock net among them, because no clock pin changed. The skew of
32.7 ps is therefore already in the routed database before the stage. The
rise from 25.5 ps came with the change from the build of ``signoff-cluster-3``
to that of ``signoff-clean-1``: the partition's own ECO stage changed its
timing views (it resized one flop on a clock leaf and rerouted two leaf
nets), and the cluster's tree was built again on those views. That older
build no longer exists, so the sinks that moved between the two trees were
not traced. The skew passes the clocks check, and the port skew that the
check bounds is 23.8 ps of 50.3 ps.
