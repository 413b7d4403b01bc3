The registers run corrected (G1)
================================

Release 1.1's cluster bench failed its ``registers`` run at the grade's
0.909 ns on a race of its own (design review, G1). The run read STATUS,
and if a partition was still busy it wrote CONTROL and expected the start
refused. The write is a later transaction of the register port, on its
10 ns clock, and the partitions could finish their traffic in between. The
bench was corrected in ``run_registers`` alone, from the interface chapter
(Registers), and read against the same section before it landed.

Release 1.1's bench, run again with the bench's own seed (``+seed=N``) on
the 995 MHz RTL, fails in four of 24 runs:

.. code-block:: text

   1.005 ns seed 4   BENCH FAIL: cycle 73033: STATUS 00000000: BIST start in traffic not marked refused
   0.909 ns seed 1   BENCH FAIL: cycle 73042: STATUS 00000000: BIST start in traffic not marked refused
   0.909 ns seed 4   BENCH FAIL: cycle 73504: ...
   0.909 ns seed 9   BENCH FAIL: cycle 56811: ...

So 1.005 ns passed only with the seed that the sign-off command gives
(seed 1). The grade's record said that it passed at 1.005 ns with seeds 1
to 12, from runs that did not vary this seed.

The correction
--------------

* The refused start holds partition 3 short of the last word of its row
  (the picture's last) across the CONTROL write, as the run's later case
  holds partition 5. The run asserts that STATUS shows partition 3 busy and
  bit 16 set, and after the traffic that STATUS reads 0x000100FF.
* The start that can meet the end of traffic is a task of its own,
  ``start_at_end_of_traffic``. It sends one row to each partition, waits
  for the links to drain and then a random 0 to 399 cycles, and writes
  CONTROL. A refused start must leave every ``bist_done`` at 0 and the
  traffic coded, and a row to each partition after it must be coded too. An
  accepted start must bring all eight partitions to done within 20,000
  cycles with both fail registers at 0. Anything else fails the run.
* The diff of ``tb/`` against tag release-1.1 is two hunks of
  ``tb/cabac_cluster_tb.sv``, inside ``run_registers`` and the new task
  above it.
* ``eco/row_tags.patch`` no longer applied without fuzz (its hunk after the
  ERROR check of the first case). Its bench hunks were written again from
  the corrected bench. Its other hunks are byte-equal to release 1.1's: the
  patch without the ``tb/cabac_cluster_tb.sv`` section compares equal with
  ``cmp`` (552 lines), and it applies with ``patch -p1 -F0``.

Runs
----

Each run is ``+test=registers +seed=N +period_ns=P`` of a Verilator build
like the sign-off command's, four at a time. "RTL 995" is the 995 MHz
bench and RTL; "grade RTL" and "grade netlist" are the patched bench (the
ECO's sources) on release 1.1's RTL and on the grade's final cluster
netlist, flattened by the grade's sign-off run (``grade-1100-signoff-1``).
The bench rounds the period to 1,005, 951, 931 and 910 ps.

.. list-table::
   :header-rows: 1

   * - Design
     - Period (ns)
     - Seeds 1 to 12 passed
     - Accepted
     - Refused
   * - RTL 995
     - 1.005 / 0.95 / 0.93 / 0.909
     - 12 / 12 / 12 / 12
     - 7 / 7 / 5 / 6
     - 5 / 5 / 7 / 6
   * - grade RTL
     - 1.005 / 0.95 / 0.93 / 0.909
     - 12 / 12 / 12 / 12
     - 7 / 7 / 5 / 6
     - 5 / 5 / 7 / 6
   * - grade netlist
     - 1.005 / 0.95 / 0.93 / 0.909
     - 12 / 12 / 12 / 12
     - 9 / 7 / 7 / 8
     - 3 / 5 / 5 / 4

Both outcomes of the free case occur at every period, so each branch runs.
The other eight runs of the bench (workload, pictures, narrow1, narrow2,
backpressure, reset_core, reset_reg, ring) pass at 1.005 ns with seed 1.
A second build, made to read the correction before its last change (the
row after a refused start), passed at 0.92 and 0.99 ns with seeds 13 to
16, and a probe bound in that build showed partition 3 alone busy from
before the write until its release.

Planted faults, ``tests/faults/`` on the 995 MHz RTL, seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - Fault
     - 1.005 ns
     - 0.909 ns
     - First message
   * - ``start_accepted_busy``
     - 4 of 4 fail
     - 4 of 4 fail
     - "BIST start in traffic not marked refused", or in the free case
       "STATUS 0000bfff: start accepted at the end of traffic, BIST not
       done in all eight"
   * - ``start_refused_idle``
     - 4 of 4 fail
     - 4 of 4 fail
     - "STATUS 000100ff read during BIST"

Both are ``[[fault]]`` entries of the three cluster configurations. A
first ``--only bench,faults`` run of ``cabac_cluster_1100`` passed the
faults check (2 of 2, 399 s), on the corrected bench before its last
change (the row after a refused start), and failed its bench check only on
the pending row that the fix made stale.

Weaknesses
----------

* The free case cannot catch a design that always refuses, which is an
  outcome it allows. The full BIST case later in the run catches it
  (``start_refused_idle``).
* The random wait and the poll bound rest on this design's figures: the
  partitions go idle 100 to 400 cycles after the links drain, and BIST
  takes about 7,700 cycles. If the idle window moves, a branch may go
  unexercised for some seeds; it still judges the other.
* A refused start is shown to start no BIST by STATUS reads taken within
  about 600 cycles of the write and after the following traffic, not over
  a long window; the run's later case keeps its window of 9,000 cycles.
