Third placement of both levels
==============================

With the scan budgets of the functional mode at zero, the partition placed at
+79.2 ps and the cluster at +64.4 ps, with no failing endpoint. The
partition's cells and macros fill 59% of its core after repair. The cluster's
16 core chains hold 3,415 or 3,416 flops each and its register-port chain 81.

The checks of the placed levels passed: constraints, macros and supplies
(7 of 7 at each level), floorplan and scan targets (19 of 19 for the
partition, 35 of 35 for the cluster). The floorplan check failed, as it must,
on a copy of the partition's DEF with the bin queue turned to face west.
