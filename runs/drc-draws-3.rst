DRC draws of release 1.2's clusters
===================================

The sign-off command's DRC reads a draw of windows about 10 um on a side:
276 of a cluster's 1,378 (``drc-draws-1``). Release 1.1's review asked for
the draws of seeds 1 to 4 beside each cluster's default draw, as the release
1.0.1 cluster had. On 2026-12-21 each ran as ``signoff run CONFIG --only drc
--seed N`` with its own ``--out build/drc/CONFIG_seedN``, on the layouts
of the grade's build (cluster GDS MD5 43259db1...) and of release 1.1's ECO
(76b61ebd..., the checksum of ``signoff-clean-3``). ``checks/drc_windows.py``
counts the windows that each draw read, and ``checks/eco_windows.py`` which
of the 184 windows that hold the ECO's changes they read.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Windows read
     - Not read by an earlier draw
     - Markers beyond the stock rules
     - Stock markers, not judged
     - Time
   * - grade's cluster
     - default seed (``grade-1100-signoff-1``)
     - 276
     - 276
     - 0
     - 398,634 in 14 rules
     - 7,548 s
   * - grade's cluster
     - ``--seed 1``, ``-j 7``
     - 276
     - 159
     - 0
     - 396,810 in 14 rules
     - 4,423 s
   * - release 1.1's ECO
     - default seed (``release-runs-1``)
     - 276
     - 276
     - 0
     - 402,981 in 14 rules
     -
   * - release 1.1's ECO
     - ``--seed 1``, ``-j 7``
     - 276
     - 150
     - 0
     - 396,795 in 14 rules
     - 4,506 s

.. code-block:: text

   drc_windows: union 435 of 1378 windows (31.6% of the die), 943 unread (68.4%)   (grade's cluster)
   drc_windows: union 426 of 1378 windows (30.9% of the die), 952 unread (69.1%)   (release 1.1's ECO)
   eco_windows: 608 cells added in 75 windows; 980 nets new or routed again; 184 of 1378 windows hold a change (13.4% of the die)
   eco_windows: build/signoff/cabac_cluster_eco/drc: 88 of the 184 windows read
   eco_windows: build/drc/cluster_eco_seed1/drc: 91 of the 184 windows read
   eco_windows: union 123 of 184 changed windows read (66.8%), 61 unread

One window of each seed-1 draw fitted several places of the grid and was put
at the free place nearest its shapes, so a union may be off by one window.

Seeds 2 to 4 were not read. The draws of seed 2 of both layouts started at
20:01 beside the two runs of record (``release-1.2-runs``) and were stopped
at 20:53, when the kernel's out-of-memory killer had stopped one of those
runs: three cluster sign-off runs side by side, a CI rehearsal and two draws
needed more than the machine's 47 GB. The ECO's seed 2 ran again from 20:55
at ``-j 3`` and was stopped at 21:47 after the same killer had stopped the
ECO's sign-off run a second time. No draw was run after that, so the aim of
seeds 1 to 4 on both layouts is not met: each layout has its default draw
and seed 1.

The grade's partition had no further draw. Its default draw and seeds 1 to
12 left 17 of its 121 windows unread (``drc-draws-2``). The sign-off command
chooses the windows of a draw (36 on the partition, about a fifth of the
die, favouring those with more wires), so further seeds no longer add any.
