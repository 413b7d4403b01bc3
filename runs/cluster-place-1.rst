First placement of the cluster
==============================

The cluster was placed with the eight partition abstracts of the first
partition placement. Two faults showed.

The worst path, -40.5 ps, ran from ``scan_in[9]`` on the west edge to a
merger flop at the east end of the spine: the first stitching cut the top's
flops into sixteen equal pieces along the die, so most chains began far from
their scan pins, and the chains held the top's flops only. The stitching now
runs each of the sixteen core chains through a share of the top's flops
nearest one partition and then through four of that partition's chains, each
share starting at its end nearer the west edge; the seventeenth chain holds
the 81 register-port flops.

``check_setup`` reported ``rst_n`` and ``reg_rst_n`` without input delays and
the reset synchronizers' first stages as unconstrained. Both resets now have
an input delay of 0 on their own clock beside their delay bound.
