Third sign-off of the cluster
=============================

The cluster of commit f298b82 (the partition's last scan output on a net of
its own, ``cluster-route-2``) was judged by a whole run with ``--record`` at 12
cores. It ended in SIGNOFF PASS with 29 checks passed in 70 minutes, 59 of
them in the sampled DRC. The record check wrote the cluster's first rows of
``runs/signoff.csv`` and so compared nothing; the next run compares against
them.

::

   PASS  structure    6 of 6 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  rtl          6 of 6 items passed, 141 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  lvs          7 of 7 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 3550 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cabac_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (by the partition views)
     - +11.7 ps (func, SS), +6.3 ps (func, FF)
   * - clock arrival at SS, skew, port skew, slew at TT
     - 591 ps, 25.5 ps, 11.1 ps, 24.3 ps
   * - power in the workload run, TT
     - 331.3 mW
   * - static IR drop at the bumps' source points
     - 1.63% (11.4 mV)
   * - DRC beyond the stock rules, 276 of 1378 windows
     - 0 (395,857 markers in 14 stock rules)
   * - synthesized top cells, cells at all levels
     - 5,913, 272,736
   * - lines, branches covered
     - 99.2%, 97.5%
   * - mutants caught, control mutants caught
     - 90.0%, 85.0%
   * - workload
     - 3,158 pixels per kcycle

The timing check reads each partition through its Liberty views; the flat
check across the hierarchy (``flat-1``) covers the paths inside them. The
mutant survivors are those listed in ``signoff/pending``. About 1,100 of the
die's 1,378 DRC windows have not been read in any run, since the command
samples a fifth of them.

.. image:: cluster_route.png

The routed cluster on M4 to M7 (``make pictures``, the top's M5 to M7 straps
over the partitions and the spine, the PLL keep-out at the south edge).
