DRC draws of release 1.4 (drc-draws-4)
======================================

The sign-off command's DRC reads a draw of windows about 10 um on a side. Its
default draw read 36 of the partition's 121 windows and 271 of the cluster's
1,352 in release 1.4's runs of record (``release-1.4-runs``). On 2026-12-23
further draws ran on the 995 MHz layouts of clone a's build (partition GDS
MD5 a7e0121a..., cluster 51336595..., the checksums of the release calls),
each as ``signoff run CONFIG --only drc --seed N`` with its own ``--out
build/drc/LEVEL_seedN``. ``checks/drc_windows.py`` counts the windows that
each draw read and their union. The grade's layouts, which have other GDS
files, were read by their default draws alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Windows read
     - Not read by an earlier draw
     - Markers beyond the stock rules
     - Stock markers, not judged
   * - partition
     - default seed (``release-1.4-runs``)
     - 36
     - 36
     - 0
     - 25,829 in 11 rules
   * - partition
     - ``--seed 1``, ``-j 2``
     - 36
     - 25
     - 0
     - 27,832 in 11 rules
   * - partition
     - ``--seed 2``, ``-j 2``
     - 36
     - 13
     - 0
     - 27,445 in 11 rules
   * - partition
     - ``--seed 3``, ``-j 2``
     - 36
     - 10
     - 0
     - 27,364 in 12 rules
   * - partition
     - ``--seed 4``, ``-j 2``
     - 36
     - 10
     - 0
     - 26,140 in 11 rules
   * - cluster
     - default seed (``release-1.4-runs``)
     - 271
     - 271
     - 0
     - 401,401 in 13 rules
   * - cluster
     - ``--seed 1``, ``-j 6``
     - 271
     - 153
     - 0
     - 397,695 in 14 rules

.. code-block:: text

   drc_windows: union 94 of 121 windows (77.7% of the die), 27 unread (22.3%)   (partition, default and seeds 1 to 4)
   drc_windows: union 424 of 1352 windows (31.4% of the die), 928 unread (68.6%)   (cluster, default and seed 1)

Not run: cluster seeds 2 to 4, and any draw beyond the default one of the
grade's layouts.
