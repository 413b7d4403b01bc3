DRC draws on the released layouts
=================================

The sign-off command's DRC cuts each die into windows of about 10 um and
runs the deck on a draw of them, at least 36 or a fifth, favouring windows
with more wires: 36 of the partition's 121 and 276 of the cluster's 1,378.
A draw passes when no window holds a marker of a rule that stock blocks do
not break. To read more of the layouts that are handed over, the command's
own further draws were run on the release 1.0 layouts, rebuilt on
2026-12-21 from the unchanged flow (the same views and ECO figures as
``signoff-clean-1``), each with ``--only drc --seed N`` and its own
``--out`` (``build/drc/LEVEL-seedN``). The draw of the default seed is the
one in each level's sign-off run of ``signoff-clean-2``.

``checks/drc_windows.py`` places every window that a draw wrote on the
grid of the die and counts the union over the draws. It fails when a window
cannot be placed, or when a folder holds no window; on an empty folder it
stopped with ``drc_windows: no windows in /tmp/emptywin``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows read
     - Not read by an earlier draw
     - Markers beyond the stock rules
     - Stock markers, not judged
     - Time
   * - default seed (``signoff-clean-2``)
     - 36
     - 36
     - 0
     - 24,061 in 10 rules
     - 36 min
   * - ``--seed 1``
     - 36
     - 23
     - 0
     - 25,478 in 11 rules
     - 39 min
   * - ``--seed 2``
     - 36
     - 13
     - 0
     - 25,134 in 11 rules
     - 32 min
   * - ``--seed 3``
     - 36
     - 9
     - 0
     - 25,518 in 12 rules
     - 36 min
   * - ``--seed 4``
     - 36
     - 9
     - 0
     - 23,606 in 11 rules
     - 44 min

::

   drc_windows: union 90 of 121 windows (74.4% of the die), 31 unread (25.6%)

The 31 windows that no draw read, a quarter of the partition's die, have not
been read by any run. The draws favour wired windows, so the unread ones are
mostly those with the fewest signal wires.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows read
     - Not read by an earlier draw
     - Markers beyond the stock rules
     - Stock markers, not judged
     - Time
   * - default seed (``signoff-clean-2``)
     - 276
     - 276
     - 0
     - 402,783 in 14 rules
     - 99 min
   * - ``--seed 1``
     - 276
     - 156
     - 0
     - 398,137 in 14 rules
     - 156 min
   * - ``--seed 2``
     - 276
     - 114
     - 0
     - 393,016 in 14 rules
     - 156 min
   * - ``--seed 3``
     - 276
     - 100
     - 0
     - 404,744 in 14 rules
     - 79 min
   * - ``--seed 4``
     - 276
     - 83
     - 0
     - 395,564 in 14 rules
     - 77 min

::

   drc_windows: union 729 of 1378 windows (52.9% of the die), 649 unread (47.1%)

Of the cluster's die, 649 windows (47.1%) have not been read by any run.
The draws favour wired windows, so each further draw adds fewer: 156, 114,
100 and 83 new windows for seeds 1 to 4. Six windows of the first three
cluster draws fitted several places of the grid and were put at the free
place nearest their shapes, so the union may be off by a few windows; the
script placed every window of seeds 3 and 4 on a place of its own.

Seeds 3 and 4 were first started beside the clean sign-off run and stopped
after 32 windows each, to leave it the machine; the sign-off command judges
a draw only when all its windows have run, so those were not counted. They
ran again in full on 2026-12-21 from 07:20, side by side at seven cores
each (``-j 7``), on a cluster GDS with the same MD5 checksum
(``a906fd8c...``) as the one that ``signoff-clean-2`` signed off and as
the clean builds of commits 8f5e685 and 7b50f47 made the same morning
(``signoff-clean-3``). For their first hour they shared the machine with
the build of 8f5e685 and its partition sign-off run, which ran at a lower
priority.

The ECO's cluster (release 1.1) was read by its own default draw only: 276
windows, 0 markers beyond the stock rules, 402,981 stock markers.

Times of the partition's draws and of the cluster's seeds 1 and 2 are wall
times on a machine shared with the clean sign-off run, the CI rehearsal and
each other, at four cores a draw for the cluster and two for the partition,
the draws at the lowest priority after 03:45. No draw found a
marker beyond the stock rules, so no layout script changed.
