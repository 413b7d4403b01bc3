1.1 GHz grade: closure from the released layouts
=================================================

The grade closes release 1.1's design at a clock period of 0.909 ns in place
of 1.005 ns, in the same outlines and with the cluster's pins as released. This
record gives the paths of the released 995 MHz layouts timed at the grade's
period, sorted by class, what was planned for each class, and the stages of
the grade's own build. The build is commit 921999c with the rule for unused
adder sums of ``checks/flat_timing.tcl`` added, on 2026-12-21, in one build
folder, ``THREADS=6`` for the partition and 8 for the cluster; the sign-off
figures come from the sign-off runs named below.

Released layouts at 0.909 ns
----------------------------

``checks/paths.tcl`` times a routed level in OpenSTA at SS with its extracted
SPEF, the 5% derates of the constraints and 30 ps of setup uncertainty. It
read release 1.0.1's routed partition alone against
``constraints/cabac_partition_1100.func.sdc``, and release 1.1's routed
cluster flat, with every partition's SPEF under its instance, against
``constraints/cabac_cluster_1100.func.sdc``. The released layouts were
rebuilt by make on 2026-12-21 from commit f30e465, with the GDS checksums
of ``signoff-clean-3``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, worst
     - Total negative slack
     - Hold, worst
   * - partition alone (release 1.0.1)
     - -57.4 ps
     - -2,822 ps
     - +22.6 ps
   * - cluster flat (release 1.1)
     - -39.2 ps
     - -4,129 ps
     - +22.6 ps

The worst 20 paths of each, by class (the ranks come from
``report_checks -group_path_count 40 -endpoint_path_count 1``):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition alone, of its worst 20
     - Cluster flat, of its worst 20
     - Worst
   * - port paths: ``syn_valid`` and ``rate_req_valid`` into the ingress
       entries, ``rate_rsp_ready`` into the egress skid register
     - 18
     - none
     - -57.4 ps (``syn_valid`` to ``u_syn_ingress.entry[1][59]``)
   * - context initialization arithmetic, ``u_ctx_array.u_init``:
       ``qp_times_5`` and ``qp_bias`` into ``sums``
     - 2
     - 20 (bits 13 of three sums, in all eight partitions)
     - -39.2 ps
   * - regular-bin range and state loop, with same-context forwarding
     - none in the worst 40; the coder's ``u_low`` chunk register is 35th
       at -25.2 ps
     - none
     -
   * - the context array's read fanout into the coder and the estimator
     - none
     - none
     -
   * - snapshot and pricing buses across the spine
     - none
     - none
     -
   * - relays and the merger
     - (top only)
     - none in the worst 20; ``u_merger.pack_word[0][18]`` is 25th at
       -34.1 ps
     - -34.1 ps
   * - cluster port paths
     - (top only)
     - none in the worst 20; ``syn_ready[6]`` is 35th at -27.9 ps
     - -27.9 ps
   * - memory paths
     - none
     - none
     -

The partition's port paths fail against its budgets only: flat, with the
top's real wires in place of the budgets, none of them is among the worst 40.
Their delay inside the partition is an input buffer, two or three gates and
up to three hold buffers (about 100 ps at SS), which the flow's hold repair
added because the budgets set the minimum input delay to 0. At the top, the
same flat run puts a north input at the partition's pin 190 ps after the
cluster's pin, within the 200 ps that the plan gives the top's wire.

Plan by class
-------------

* Port paths: no change of the budgets at first. The north budgets are the
  cluster's 400 ps plus the top's share of the wire, which the flat run
  measured at 190 ps of 200, so they do not scale with the period; the
  spine budgets are half the period (455 ps). The partition is synthesized
  and laid out again against them; a budget of a minimum input delay taken
  from the top's measured minimum wire (27 to 45 ps at FF, from the same
  flat run at FF) was the next step, had the re-synthesis missed.
* Context initialization and the coder loop: synthesis at the grade's period,
  with the three thresholds that it already mixes (SLVT where a path needs
  it), then the flow's repair at every stage.
* Merger and cluster ports: the cluster synthesized again from the patched
  sources at the grade's period, with its pins copied from release 1.1.
* Useful skew, macro moves and an RTL change: held back until a placed run
  showed a path that the steps above leave short. None did.

The grade's build
-----------------

Each figure is the flow's own report of its stage at SS, with scan, clock
gates, OCV and uncertainty in. The placement stage reports before any timing
repair and with ideal clocks; the flow's first setup repair runs after the
clock tree (``flow/cts.tcl``), so the post-tree figure was the one judged
before routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition, release 1.0.1 at 1.005 ns
     - Partition, grade at 0.909 ns
     - Cluster, release 1.0.1 at 1.005 ns
     - Cluster, grade at 0.909 ns
   * - synthesis, the synthesizer's estimate
     - 33,473 cells, +1 ps
     - 33,432 cells, +4 ps
     - 5,918 cells, +45 ps
     - 6,290 cells (with the row tag registers), +37 ps
   * - placement, before repair, ideal clocks
     - +78.4 ps
     - +40.5 ps
     - -32.5 ps
     - -66.1 ps (port paths to the south row's north pins)
   * - clock tree and repair
     - +33.2 ps
     - +2.4 ps
     - -2.4 ps
     - -3.7 ps (0.4% of the period)
   * - routing
     - +26.7 ps
     - +27.7 ps
     - +6.9 ps
     - +6.8 ps
   * - ECO stage on the routed database
     - +44.0 ps, 529 cells added
     - +31.7 ps, hold +8.8 ps, 520 cells added
     - +38.7 ps
     - +37.4 ps, hold +13.3 ps, 55 cells added

At placement the cluster stands 34 ps below the 995 MHz cluster, on its
port paths into the partitions: the partitions' timing views leave the top
about the same absolute share of a cycle that is 96 ps shorter, and nothing
has been repaired yet. After the tree and its repair it stands 1.3 ps below.
Routing started from the post-tree database at -3.7 ps; global routing left
no overflow and detailed routing no violation (``5_route_drc.rpt``).

After: the grade's routed layouts
---------------------------------

``checks/paths.tcl`` on the grade's final databases, as above:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (released layouts at 0.909 ns)
     - After (the grade)
     - Worst path after
   * - partition alone
     - -57.4 ps
     - +31.9 ps
     - ``rate_rsp_ready`` to ``u_rate_egress.skid_data[54]``
   * - cluster flat
     - -39.2 ps
     - +40.1 ps
     - ``u_ctx_array.u_init.values[84]`` to ``sums[10][12]``, in every
       partition

No RTL change, no useful skew and no macro move was needed: the re-synthesis
at the grade's period closed every class. The port paths stay the
partition's worst, with +31.9 ps against their budgets.
