Second placement of the cluster
===============================

With the new chains the worst path was -19.5 ps, from partition P4's
``scan_out[3]`` to the cluster's ``scan_out[8]`` on the west edge, about
500 um away, against the 200 ps output budget that the functional mode gave
the scan ports. Scan ports carry data only in the shift mode, where they have
5 ns. In the functional mode the tester holds them, so that mode now gives them
no outside budget, at both levels.
