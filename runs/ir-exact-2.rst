Exact IR drop at the specification's peak load
==============================================

The flat solve of ``ir-exact-1`` was repeated on the release 1.0 layouts
(commit a36161c flow, built today) with two memory bases. The solve itself
is unchanged, and only the instance powers differ.

The sign-off command adds the power that the partition's limits assume for
each memory (3 mW for each 256x32 and 128x64 macro, 1.5 mW for each 64x28) to
the memory's own Liberty power. The partition's report therefore gives
28.71 mW of memory power, 16.71 mW from Liberty and 12.0 mW assumed.
``ir-exact-1`` took the same sum, so the memories were counted twice against
the specification, which takes them at the assumed figures alone, accessed
every cycle, and times 1.25 for peak. ``make ir-exact`` now solves both bases:

* ``spec``, the main result: every instance at 1.25 times its workload
  power, except each memory at exactly 1.25 times its assumed figure. It
  writes ``ir_exact.txt``, ``ir_exact.log`` and the maps
  ``ir_exact_VDD.png`` and ``ir_exact_VSS.png``, which the hand-off takes.
* ``conservative``: each memory at its Liberty power plus its assumed power,
  as the sign-off command's own power and IR figures take it. It writes the
  same files under ``ir_exact_conservative``, and its decks and work folder
  are kept apart from those of the spec basis.

Both bases check the tables' conservative sums against the reports before
either list is written, and both are held to 3.0% of 0.63 V per rail. A
failure on either basis fails the target. The hand-off carries both tables
and both pairs of maps, and its manifest names the basis of each.

Power tables
------------

The power tables under ``build/signoff`` come from sign-off runs of earlier
layouts. The first call stopped at the top's deck, because 2,432 of the
cluster's cells had no power:

::

   ir_exact: 2432 instances have no power in /work/main/build/cabac_cluster/pnr/ir_exact/top.power, such as _06502_ _06503_ _06504_ _07125_ _07126_

The partition's table also lacks 529 of its hold buffers. The run of record therefore took the tables of ``signoff-clean-1``, whose
reports list the same DEF hashes as the release 1.0 layouts, by setting
``SIGNOFF_RUNS`` to that run's sign-off folder. Every instance of both
layouts has a power in them, and none is left over. A plain ``make
ir-exact`` will stop in the same way until ``build/signoff`` holds sign-off
runs of these layouts.

Composition
-----------

Power in mW, from the workload tables. The spec basis leaves out the
memories' Liberty power, and the conservative basis includes it.

.. list-table:: cabac_partition
   :header-rows: 1

   * - Part
     - 1.0 times
     - 1.25 times
   * - cells
     - 12.149
     - 15.186
   * - memories, Liberty
     - 16.715
     - 20.894
   * - memories, assumed
     - 12.000
     - 15.000
   * - total, spec
     - 24.149
     - 30.186
   * - total, conservative
     - 40.864
     - 51.079

.. list-table:: cabac_cluster
   :header-rows: 1

   * - Part
     - 1.0 times
     - 1.25 times
   * - own cells
     - 4.349
     - 5.437
   * - partition cells, 8 times
     - 97.190
     - 121.487
   * - memories, Liberty, 8 times
     - 133.718
     - 167.148
   * - memories, assumed, 8 times
     - 96.000
     - 120.000
   * - total, spec
     - 197.539
     - 246.924
   * - total, conservative
     - 331.257
     - 414.072

Each rail draws 391.943 mA on the spec basis and 657.257 mA on the
conservative one. The partition's part of ``ir_exact.log`` reads:

::

   ir_exact: cabac_partition in mW, spec basis, each memory at its assumed power alone, the specification's peak load
   ir_exact:                                     tables         spec    x 1.25
   ir_exact:   cells                            12.1487      12.1487   15.1859
   ir_exact:   memories, Liberty                16.7148       0.0000    0.0000
   ir_exact:   memories, assumed                12.0000      12.0000   15.0000
   ir_exact:   total                            40.8635      24.1487   30.1859

Results
-------

Worst drop per rail at 1.25 times peak, against the limit of 18.9 mV (3.0%
of 0.63 V).

.. list-table::
   :header-rows: 1

   * - Rail
     - Basis
     - Worst drop
     - Placement
     - Location
   * - VDD
     - spec
     - 7.14 mV (1.133%)
     - P5
     - (304.8, 57.5) um, south-west, ``clkbuf_macro_4``
   * - VDD
     - conservative
     - 15.30 mV (2.429%)
     - P5
     - (294.2, 103.8) um, north-west, outgoing snapshot memory
   * - VSS
     - spec
     - 7.56 mV (1.200%)
     - P5
     - (303.8, 28.6) um, south-west, ``rebuffer736``
   * - VSS
     - conservative
     - 13.29 mV (2.109%)
     - P7
     - (5.8, 108.0) um, north-west, outgoing snapshot memory

::

   PASS VDD: worst 7.14 mV, 1.133% of 0.63 V against 3.0%, P5 at (304.8, 57.5) um, south-west, g_partition[5].u_partition/clkbuf_macro_4
   PASS VSS: worst 7.56 mV, 1.200% of 0.63 V against 3.0%, P5 at (303.8, 28.6) um, south-west, g_partition[5].u_partition/rebuffer736
   PASS VDD: worst 15.30 mV, 2.429% of 0.63 V against 3.0%, P5 at (294.2, 103.8) um, north-west, g_partition[5].u_partition/u_snapshot_unit.u_outgoing.u_macro
   PASS VSS: worst 13.29 mV, 2.109% of 0.63 V against 3.0%, P7 at (5.8, 108.0) um, north-west, g_partition[7].u_partition/u_snapshot_unit.u_outgoing.u_macro

The conservative basis gives the worst drops of ``ir-exact-1`` again, and its
maps have the checksums that ``release-1.0`` lists for the hand-off's maps. At the
specification's load the memories no longer set the worst drop. It falls to
clock and buffer cells in P5's south-west quarter, and the margin grows to
11.76 mV on VDD and 11.34 mV on VSS, from 3.60 mV and 5.61 mV. Each deck
alone still agrees with the router within 0.0008 mV, and the bumps deliver
exactly the current that the sinks draw on both bases.

.. image:: ir_exact_spec_vdd.png

.. image:: ir_exact_spec_vss.png

The maps show the spec basis, each sink's drop from blue (none) to red at
the rail's worst, one pixel a micron.

Run time
--------

``make ir-exact IR_JOBS=4`` with ``SIGNOFF_RUNS`` set took 27 minutes, the
bases one after the other with the rails of each side by side. Each basis
took about 35 s in the router for its decks. The flat solves took 494 s
(VDD) and 418 s (VSS) on the spec basis and 483 s and 422 s on the
conservative one, at 7.4 to 7.5 GB each. The whole run peaked at 21.6 GB,
summed over its processes every 5 s.

Not checked
-----------

* ``make handoff`` was not run. The hand-off script was run on the six IR
  files alone into a scratch folder, and its manifest listed them with their
  notes.
* No failing case was run on the new targets, so the failure of the
  conservative basis alone is checked only by reading the rules.
* The notes on what ``ir-exact-1`` does not model still hold.
