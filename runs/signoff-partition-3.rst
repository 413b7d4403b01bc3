Third sign-off of the partition, from a clean build
===================================================

The partition was rebuilt from an empty build folder at commit d97aa20
(synthesis to GDS and views in about three minutes of layout time) and
judged by a whole sign-off run. The run ended in SIGNOFF PASS with 29 checks
passed, and its record check found every figure within its bar of
``runs/signoff.csv``. The figures equal those of ``signoff-partition-2``, so
the clean build repeats the recorded layout.

::

   PASS  equiv        6 of 6 items passed, 248 s
   PASS  slack        36 of 36 items passed, 263 s
   PASS  bench        15 of 15 items passed, 1236 s
   PASS  coverage     3 of 3 items passed, 1250 s
   PASS  gatesim      24 of 24 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1694 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cabac_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold
     - +30.8 ps, +7.2 ps
   * - power, IR drop
     - 40.9 mW, 0.32% (2.26 mV)
   * - lines, branches covered
     - 98.6%, 97.4%
   * - mutants caught, control mutants caught
     - 96.7%, 100%
   * - clock arrival at SS, TT, FF
     - 256 ps, 181 ps, 138 ps

The deck ran on 36 of the die's 121 windows of 10 um, as the command samples
them. The flow's deck was then run by hand on the other 85 windows, each cut
with the same margin, and found only rules that stock blocks break inside
them, so every window of the partition has now been read once. The window
files hold markers of GCUT.AUX.1, M4.W.5, V1.M2.EN.2 and a few area rules in
the margins, where the cut leaves partial shapes; run on the window that
holds each of them whole, the deck finds them clean. The mutant left alive is the clock phase of the
shadow copy's gate, which no port shows.
