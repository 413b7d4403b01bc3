Second routing of the cluster
=============================

The cluster was placed, given its clock tree and routed again from an empty
build folder, first at commit d97aa20 (the partitions' chains wired in the
RTL, judged in ``signoff-cluster-2``) and then at commit f298b82 (the
partition's last scan output on a net of its own). The layout tool's timing
of the second build, at SS with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placement, ideal clocks
     - +5.7
     - 0
     -
   * - clock tree, after repair
     - -4.4
     - -4.4
     - +3.9
   * - routed, extracted
     - +2.1
     - 0
     - +6.2

The router left no violation. The row pipeline's links, which missed by
13 ps in ``cluster-route-1``, now meet; the paths of the two builds were not
compared, so the cause is not established. The tree still reaches
the top's registers late (about 730 ps at SS after the tree, against 351 ps at
the partitions' clock pins), so top port budgets count from a late reference;
flat timing across the hierarchy meets setup and hold at SS and FF
(``flat-1``). Scan shift passes through all 17 chains of this netlist.
