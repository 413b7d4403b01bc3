Six faults mended (faults-h-1)
==============================

Release 1.2's RTL held six faults (design review, H1 to H6). Each got a
bench test first, run on release 1.2's RTL with the row tag registers
applied to the sources (commit 5b56f8b), where each failed for its fault.
The RTL was then mended, and the function checks of both levels ran on the
result with the sign-off command (`--only lock,design,bench,coverage,mutants
-j 4`) at commit 7c2c61c, the partition's errors run again at 84441f7.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2's RTL
     - Mended RTL
   * - ``cabac_partition_tb +test=backpressure,pricing_load``
     - no syntax word taken for 2,001 cycles after word 36, no row out
     - 390 pixels per 1,000 cycles, longest wait for a syntax word 30
       cycles, for a pricing beat 2
   * - ``+test=bist,open_row``
     - ``sts_idle`` 1 after ROW_START, the BIST start accepted, the row's
       next word never taken
     - ``sts_idle`` 0 while the row is open, no BIST, the row coded
   * - ``+test=pricing,held_beat``
     - result sequence 6 where 5 was current, cost 2,020 where 1,997 is due
     - sequence 5, cost 2,243 (copy 5 costs 2,243, copy 6 2,422)
   * - ``+test=reset,reset_ports``
     - a ready or valid read 1 after the first reset edge in 57 readings
       over 40 resets
     - 0 readings
   * - ``cabac_cluster_tb +test=reset_edges,ack_in_reset``
     - 156 pin faults over 24 core resets; ``reg_ack`` fell and rose again
       in 37 of 96 reads
     - 0 faults; 0 of 96 reads
   * - ``+test=start_in_reset,open_row``
     - STATUS 0x000000FF after a start through ``rst_n``; a partition with
       an open row read idle and the start destroyed the row
     - STATUS 0x000100FF (refused); the open row reads busy, the start is
       refused and the row is coded

The check package's test that a result's sequence number never falls
followed from the old pricing rule. It is replaced by the new rule's own
check: no result carries an older copy than a result whose first beat was
accepted earlier, nor a newer copy than one accepted later. It fails on a
lowered sequence number (``+test=pricing +inject=10``: "sequence 13, older
than 14 of a candidate accepted before it").

The first pricing_load test also asked for pricing beats in 90% of the
cycles. The interface sets no pricing rate, and the mended partition takes
beats in 69,890 of 104,836 cycles with the link offering one in every
cycle, as release 1.2's did with candidates that do not overlap. That bound
was replaced by the syntax link's 2,000-cycle gap on the request link.

With the mends, the partition's mutant check left one survivor, the
binarizer's busy flag stuck at 0, which the open-row count covers inside a
row. The errors run now sends an unknown word with no row open and fails
when ``sts_idle`` reads 1 before the drop sets ``sts_error`` bit 1; it
fails so with that mutant applied by hand and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Cluster
   * - bench
     - 15 of 15 items, 396 pixels per 1,000 cycles
     - 16 of 16 items, 3,157 pixels per 1,000 cycles
   * - coverage
     - 99.6% of lines, 98.5% of branches
     - 99.3% of lines, 97.9% of branches
   * - mutants
     - 96.7%, control 100% (before the errors run's new check)
     - 90.0%, control 85.0%; the three control survivors are those of
       ``tests/cases/mutants`` with their proofs

Synthesis of the mended partition (``LANES`` 2): 35,779 cells, 7,642
registers, area 6,212.7 um2, against 33,473 cells and 5,693.7 um2 before,
met with 2 ps to spare by the synthesis estimate. Most of the 1,022 new
registers are the second shadow copy. The outline at 53% utilization is
110.916 x 111.240 um, 12,338 um2, past the die-area goal of 11,306 um2.
No synthesis of the cluster and no gate-level simulation was part of this
record; the layouts follow in the release 1.3 runs.
