Flat timing across the hierarchy
================================

``make flat-timing`` times the routed cluster with every partition's routed
netlist and SPEF under its instance, one corner a session, with the 5%
derates of sign-off. Its first version ran in the layout tool's timer and
read the 40.3 ps hold miss recorded in ``cluster-route-1``. That figure was
wrong. The tool linked the cluster flat, its filter for the partition
instances matched nothing, and so no partition SPEF was read: 311,680 nets
were timed without parasitics (the excerpt is in ``tools/README.rst``).
With the hierarchy kept, the same tool refused ``read_spef -path`` for the
partition instances. The check now runs in the static timer, fails unless all
eight instances take their SPEF, and writes the annotation report beside its
paths. 69 drivers stay unannotated and 16 partly so; which nets they drive
was not listed in this run.

.. list-table:: Builds of commit ac2e359 (cluster layout of d97aa20) and f298b82
   :header-rows: 1

   * - Corner
     - Setup (ps), ac2e359
     - Hold (ps), ac2e359
     - Setup (ps), f298b82
     - Hold (ps), f298b82
   * - SS
     - +33.4
     - +22.6
     - +33.4
     - +22.6
   * - FF
     - +298.4
     - +5.8
     - +284.8
     - +6.6

The worst hold path at both corners is a scan input inside a partition
(``u_bin_queue.entry[1][55]`` to ``entry[0][60]``), held apart by clock
reconvergence. Partition registers are clocked at about 535 ps from the
cluster's ``clk`` pin at SS, through 304 ps of the top's tree and the
partition's own. Each corner takes about nine minutes.
