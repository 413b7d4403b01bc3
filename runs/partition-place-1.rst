First placement of the partition
================================

The partition (``LANES`` 2) was floorplanned at 53% utilization, giving a
core of 104.0 x 104.2 um, with the macros on the west, east and south edges
and every pin on the south edge. After the scan swap, a first global
placement, stitching of eight chains of 827 or 828 flops and a timing-driven
placement, the worst setup slack was +33.6 ps and no endpoint failed.

The worst path ran inside the coder from ``a1_read_state`` to ``a2_rows``
(the precomputed LPS rows), 899 ps of arrival against 933 ps required, with a
fanout of 13 and then 21 on the read state:

::

   u_arith_coder.a1_read_state[1]/QN   75.3
   rebuffer551/Y (INVx1 SLVT)          178.2
   rebuffer552/Y (INVx2)               318.7
   ...
   u_arith_coder.a2_rows[70]/D         899.2   slack 33.6

The floorplan check passed all 19 of its items. The placed design had 13,236
supply pins on no net, because repair buffers were added after the grid was
connected; ``global_connect`` now runs after repair, and the check of the
placed design counts such pins.
