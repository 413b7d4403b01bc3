Parasitic annotation in the flat timing run
===========================================

The flat run (``make flat-timing``) reads the routed cluster's SPEF and then
each partition's SPEF under its instance. A net that crosses a partition
boundary is joined at the partition pin: the top's SPEF names the pin as
instance and port, the partition's SPEF as its own port, and the partition
adds its side to the net that the top has already read. The top's SPEF must
therefore be read first. ``flat-1`` counted 69 drivers without parasitics and
16 partly annotated, without naming them.

The check now writes the timer's annotation report with every driver named,
and lists each one with its cell, level and net in
``flat_<corner>_unannotated.rpt``. A driver without parasitics passes only
where a class rule in the check explains it, and every rule also requires
that the driver has no load, so that no wire was drawn. A partly annotated
driver always fails, as does a SPEF reader warning (a name in the SPEF that
the netlist lacks) and any line of the annotation report that the check
cannot parse. The counts per class are printed with the timing figures.

Classes
-------

All 69 drivers feed a net with the driver as its only pin. The extractor
writes no net for them, and no timing path leaves through a wire.

.. list-table:: Drivers without parasitics, layouts of f298b82
   :header-rows: 1

   * - Class
     - Cell and pin
     - Cluster
     - Partitions
     - Instances
     - Reason
   * - Unused carry
     - ``FAx1`` CON
     - 12
     - 56 (7 each)
     - cluster ``_10429_`` to ``_10522_``; partition ``_55526_``,
       ``_58555_``, ``_59719_``, ``_59724_``, ``_59732_``, ``_59739_``,
       ``_60421_``
     - only the adder's sum is used
   * - Orphan tie
     - ``TIELOx1`` L
     - 1
     - 0
     - ``_10631_`` (net ``_06504_``)
     - left behind by scan stitching
   * - Unexplained
     -
     - 0
     - 0
     -
     -

The cluster RTL ties ``scan_out[16]`` low, and synthesis drove that port from
``_10631_`` through the buffer ``_10632_``. Stitching removes a tie only where
it sits on the port's net itself, so it took the port off the buffer and kept
the tie. The buffer, left without a load, is in the floorplan's DEF and not in
the placed netlist. Removing such ties in the stitch step would retire this
class.

No partly annotated driver is left, and no read of the nine SPEF files gave a
reader warning, so no escaped name or boundary net was lost and nothing had to
be annotated. The 16 partly annotated drivers of ``flat-1`` came from its
first build (ac2e359), whose cluster layout has since been replaced, and the
annotation report of its second run already reads none. They could not be
named. Their count matches ``scan_out[0]`` to ``[15]``, which
carried two drivers in that layout until f298b82 gave each partition's last
scan output a net of its own, but this was not confirmed.

::

   flat slow: 69 drivers unannotated, 0 partly annotated
   flat slow: unused carry  12 at the cluster,  56 in partitions (only the adder's sum is used, and its carry-out drives nothing)
   flat slow: orphan tie     1 at the cluster,   0 in partitions (scan stitching took scan_out[16] off the buffer behind this tie, and placement removed the buffer)
   flat slow: unexplained    0 at the cluster,   0 in partitions

Bad inputs
----------

Two copies of the partition's SPEF were run at SS. With two nets removed (an
internal net, ``_00001_``, and the input port net ``rate_req_data[0]``) the
check failed before timing:

::

   flat slow: 77 drivers unannotated, 8 partly annotated
   flat slow: unexplained    8 at the cluster,   8 in partitions
   flat slow: FAIL, 16 drivers lack parasitics that no rule explains (flat_slow_unannotated.rpt)

The listing names the flop that drives ``_00001_`` in each partition, and
the top's buffer into each partition's ``rate_req_data[0]`` with the load
inside the partition that lost its wire (the first partition's lines):

::

   unexplained, partition, g_partition\[0\].u_partition/u_snapshot_unit.snap_out_data\[0\]$_DFFE_PP_/QN, SDFHx1_ASAP7_75t_R, g_partition[0].u_partition/_00001_
   partly annotated, cluster, load_slew10305/Y, BUFx3_ASAP7_75t_R, net10288, loads without parasitics: g_partition\[0\].u_partition/input2255/A

With one pin of a net renamed (``SI`` to ``SX``), which leaves every load
annotated, the reader warning failed it:

::

   flat slow: FAIL, 1 reader warnings in .../partition_pin_renamed.spef

Results
-------

Nothing was annotated that was not before, so the figures are unchanged.

.. list-table:: Layouts of f298b82, before (``flat-1``) and after the change
   :header-rows: 1

   * - Corner
     - Setup (ps), before
     - Hold (ps), before
     - Setup (ps), after
     - Hold (ps), after
   * - SS
     - +33.4
     - +22.6
     - +33.4
     - +22.6
   * - FF
     - +284.8
     - +6.6
     - +284.8
     - +6.6

Each corner took about ten minutes and 4.7 GB. The classes were checked at
both corners, and the bad inputs at SS only.
