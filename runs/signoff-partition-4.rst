Fourth sign-off of the partition, with the new bench runs
=========================================================

The layout of ``signoff-partition-3`` (commit d97aa20) was judged again after
the bench gained its runs against the mutant survivors and for coverage,
with ``--record``. It ended in SIGNOFF PASS, 28 checks passed, and the record
check wrote the new figures to ``runs/signoff.csv`` instead of comparing.

::

   PASS  bench        15 of 15 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 656 s
   SIGNOFF PASS cabac_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-partition-3``
     - this run
   * - workload, pixels per kcycle
     - 401
     - 396
   * - power in the workload run
     - 40.87 mW
     - 40.86 mW
   * - lines, branches covered
     - 98.6%, 97.4%
     - 99.6%, 98.4%
   * - mutants caught, control mutants caught
     - 96.7%, 100%
     - 96.7%, 100%
   * - setup, hold, IR drop
     - +30.8 ps, +7.2 ps, 0.32%
     - the same

The workload moved because the bench's generator had coded every last
position in subblock 0; with the position in its real subblock the rows take
about 1% longer. The one mutant left is the shadow copy's clock gate on the
inverted clock, listed in ``signoff/pending``.
