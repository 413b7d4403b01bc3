Release runs for release 1.2
============================

``signoff run ... --release`` applies the release bars, under which no item
may be open. Releases 1.0.1 and 1.1 had no such run. These ran on
2026-12-21 on one build folder: the 995 MHz databases rebuilt by
make from a fresh clone of commit f30e465 (GDS checksums as in
``signoff-clean-3``), and the grade's of ``grade-1100-closure-1``. Each ran
by ``make SIGNOFF_FLAGS=--release signoff-...`` with ``THREADS=4``, beside
other runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``cabac_partition`` (releases 1.0.1 and 1.1)
     - SIGNOFF PASS, 29 checks, release bars
     - setup +41.2 ps, hold +7.2 ps, 40.86 mW, IR 0.32%, 396 pixels per
       kcycle, 99.6% of lines, 96.7% of mutants; every figure equal to
       ``signoff-clean-3``
   * - ``cabac_cluster`` (release 1.0.1)
     - SIGNOFF PASS, 30 checks, release bars
     - setup +38.2 ps, hold +7.5 ps, 331.26 mW, IR 1.57%, 3,158 pixels per
       kcycle, 99.2% of lines, 90.0% of mutants, clock skew 32.7 ps and slew
       23.4 ps; every figure equal to ``signoff-clean-3``
   * - ``cabac_cluster_eco`` (release 1.1)
     - SIGNOFF PASS, 31 checks, release bars (with its ``[frozen]`` table and
       goals)
     - setup +36.4 ps, hold +6.3 ps, 331.42 mW, 3,158 pixels per kcycle;
       every figure equal to ``signoff-clean-3``. The run took 2 h 21 min
       with ``-j 4`` beside other runs, most of it in DRC.
   * - ``cabac_partition_1100`` (the grade)
     - SIGNOFF PASS, 29 checks, release bars
     - setup +32.3 ps, hold +8.1 ps, 45.10 mW, IR 0.36%, 396 pixels per kcycle, 99.6% of lines, 96.7% of mutants; every figure equal to its run in ``grade-1100-signoff-1``, and its record check passes against ``runs/signoff.csv``
   * - ``cabac_cluster_1100`` (the grade)
     - not run
     - Its two open items (``signoff/pending``, design review G1) fail any
       run under the release bars, so the run was left out; its last whole
       run is in ``grade-1100-signoff-1``.

Excerpts:

.. code-block:: text

   cabac_partition   SIGNOFF PASS cabac_partition: 29 passed; not applicable:
                     frozen, antenna, rebuilt, levels, faults
   cabac_cluster     SIGNOFF PASS cabac_cluster: 30 passed; not applicable:
                     frozen, antenna, rebuilt, faults
   cabac_cluster_eco SIGNOFF PASS cabac_cluster_eco: 31 passed; not
                     applicable: antenna, rebuilt, faults
   cabac_partition_1100
                     SIGNOFF PASS cabac_partition_1100: 29 passed; not
                     applicable: frozen, antenna, rebuilt, levels, faults
