Second sign-off of the cluster
==============================

The cluster was rebuilt from an empty build folder at commit d97aa20, with
the partitions' scan chains wired in the RTL, and routed on the views of the
partition that ``signoff-partition-3`` passed. The whole run took 79 minutes
at 10 cores, 66 of them in the sampled DRC, and ended in SIGNOFF FAIL:

::

   FAIL  structure    5 of 6 items passed, 51 s
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
   FAIL  equiv        6 of 7 items passed, 80 s
           fail pending/macros: nothing fails under the pending row cabac_cluster:equiv:macros: remove the row
   PASS  slack        36 of 36 items passed, 138 s
   FAIL  drc          3 of 4 items passed, 4717 s
           note: the deck ran on 276 of the die's 1378 windows; --seed draws others
           note: 401361 markers lie in 14 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cabac_cluster (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, power, ir, drc, record

Equivalence, the RTL check, crossings, power, IR and DRC failed only on their
pending rows, which listed misses of the first run that this layout no
longer has; the rows are closed. The record check needs a first run with
``--record``. One real fault remained. The partition's last scan output drove
the port's own net in the netlist, and after the top's flops were stitched
behind it the written netlist kept that net under the port's name beside the
port's new driver. The stitching now gives the partition's output a net of
its own (commit f298b82), and the output buffer then drives the port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold (by the partition views)
     - +39.0 ps (func, SS), +5.9 ps (func, FF)
   * - clock arrival at the top's registers, SS
     - 613 ps
   * - power in the workload run, TT
     - 331.3 mW, of which the partitions 326.9 mW
   * - static IR drop at the bumps' source points
     - 1.63% (11.4 mV)
   * - DRC beyond the stock rules, 276 windows
     - 0
   * - cells at all levels
     - 272,736
   * - lines, branches covered
     - 98.4%, 96.9%
   * - mutants caught, control mutants caught
     - 86.7%, 85.0%

The window files also hold markers of GCUT.AUX.1, V1.M2.EN.2, M4.W.5 and a
few area and width rules (a run of ``--only drc`` on the same GDS showed them
first). Each window is cut with a margin around it, and the command counts
only markers that touch the window itself; these lie in the margins, where
the cut leaves partial shapes, and ``drc/violations.txt`` holds none of
them. The mutant survivors of this run are those listed in
``signoff/pending`` before the bench's new runs.
