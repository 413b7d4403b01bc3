DRC draws on release 1.1's ECO and on the 1.1 GHz grade
=======================================================

The sign-off command's DRC reads a draw of windows about 10 um on a side
(``drc-draws-1``). This record counts, with ``checks/drc_windows.py``, which
windows the draws of 2026-12-21 read on the grade's layouts, and with
``checks/eco_windows.py`` which windows of release 1.1's cluster hold what
its ECO changed. Every draw below found no marker beyond the rules that
stock blocks break; the stock markers are not judged by the deck.

Release 1.1's ECO
-----------------

``checks/eco_windows.py`` compared release 1.0.1's routed DEF with the
ECO's (the build of 2026-12-21 from commit f30e465, with the GDS checksums of
``signoff-clean-3``):

.. code-block:: text

   eco_windows: 608 cells added in 75 windows; 980 nets new or routed again;
   184 of 1378 windows hold a change (13.4% of the die)

The 608 cells and the 980 nets are the ECO's own counts (``eco-row-tags-1``),
so the comparison finds what the ECO reports. On two equal DEFs the script
stops with "the two DEFs differ in no cell and no net".

How many of the 184 windows a draw has read is **not counted**. The ECO's
default draw is the one of its sign-off run; the ``--release`` run of the
ECO that was to give it here had not finished its DRC at the landing point
(``release-runs-1``), and no further ``--seed`` draw of the ECO layout was
run. The ECO layout's DRC therefore still rests on its default draw of 276
windows (``signoff-clean-3``), and which of the 184 changed windows that
draw holds is open.

The grade's partition
---------------------

The default draw of the grade's sign-off run and the draws of seeds 1 to 12,
each ``signoff run signoff/cabac_partition_1100.toml --only drc --seed N``
with ``-j 3`` (seeds 1 to 6) or ``-j 2`` (from seed 7) and its own
``--out build/drc/partition_1100_seedN``, beside other runs:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows read
     - Not read by an earlier draw
     - Stock markers, not judged
     - Time
   * - default seed (sign-off run)
     - 36
     - 36
     - 23,934 in 9 rules
     - 1,610 s
   * - ``--seed 1``
     - 36
     - 25
     - 25,317 in 11 rules
     - 1,346 s
   * - ``--seed 2``
     - 36
     - 13
     - 24,506 in 11 rules
     - 1,328 s
   * - ``--seed 3``
     - 36
     - 10
     - 24,846 in 11 rules
     - 1,252 s
   * - ``--seed 4``
     - 36
     - 8
     - 24,083 in 10 rules
     - 1,266 s
   * - ``--seed 5``
     - 36
     - 2
     - 24,942 in 11 rules
     - 1,221 s
   * - ``--seed 6``
     - 36
     - 5
     - 24,920 in 11 rules
     - 1,177 s
   * - ``--seed 7``
     - 36
     - 1
     - 25,110 in 11 rules
     - 1,729 s
   * - ``--seed 8``
     - 36
     - 3
     - 24,319 in 10 rules
     - 1,702 s
   * - ``--seed 9``
     - 36
     - 1
     - 24,542 in 11 rules
     - 2,072 s
   * - ``--seed 10``
     - 36
     - 0
     - 23,008 in 9 rules
     - 2,050 s
   * - ``--seed 11``
     - 36
     - 0
     - 25,091 in 11 rules
     - 1,632 s
   * - ``--seed 12``
     - 36
     - 0
     - 24,328 in 11 rules
     - 1,599 s

The union reads 104 of the 121 windows (86.0% of the die), and 17 (14.0%) have not been read by any run. The last four draws added 1, 0, 0 and 0 windows. The windows that no draw read lie on the die's
edges: the east column (x from 100 um to the edge at 106.272 um, a window
6.3 um wide over the substream memories and the outgoing snapshot memory),
the west edge beside the bin queue memory, and two inside (columns 3 and 6,
rows 4 and 3). The draw favours windows with more wires, and these hold few:
the memories are empty abstracts in the GDS. Draws were stopped there, so
the aim of reading every window of the grade's partition is **not met**.

The grade's cluster
-------------------

The default draw of the grade's sign-off run read 276 of the 1,378 windows
(20.0% of the die), with 398,634 stock markers and none beyond the stock
rules, in 7,548 s. Three of its windows were placed at the free place
nearest their shapes. No further draw of the grade's cluster was run, so
80.0% of its die has not been read by any run.
