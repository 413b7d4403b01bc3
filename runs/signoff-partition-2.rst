Second sign-off of the partition
================================

The partition of route-4 (``partition-route.rst``) was judged by the whole
sign-off run. 26 checks passed; DRC and LVS could not run because the GDS of
that layout had not been streamed, and the figures had no record yet. A
second run on the same layout, with its GDS, passed drc, lvs, placement,
routing, slack and power and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and all corners
     - +30.8 ps (func, SS)
   * - hold slack
     - +7.2 ps (func, FF)
   * - clock latency, skew, slew at TT
     - 256 ps, 19.6 ps, 24 ps
   * - power in the workload run (TT)
     - 40.9 mW, of which memories 28.7 mW
   * - static IR drop
     - 0.32% (2.26 mV)
   * - synthesized cells, placed cells
     - 33,468, 38,115
   * - die, core
     - 11,305 um2, 10,851 um2; 61% placed utilization
   * - router violations, DRC, LVS
     - 0, pass, pass

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The memories' power is the specification's 12 mW plus their Liberty's
internal power at every access, and it dominates the partition's 40.9 mW. The
cluster's peak is therefore about 330 mW, twice the plan's 160 mW, which the
top's grid run must now carry.

Maps per rail at 1.25 times the measured peak, drawn by ``flow/ir_map.py``
from the sign-off command's voltage files with the drop scaled by 1.25 (static
drop is linear in the currents): VDD 0.404% and VSS 0.389%, within the
partition's 0.5% at 1.25 times peak. Each memory counts as one sink at its
pin, the worst points being the two snapshot macros.

.. image:: partition_ir_vdd.png

.. image:: partition_ir_vss.png

A third whole run on the same layout passed 28 checks and failed only the
record check, which asked for the synthesized cell count (33,468) among the
recorded figures; a run of the size check with ``--record`` added it.

A fourth whole run on the same layout, with every figure recorded, ended in
``SIGNOFF PASS cabac_partition: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.
