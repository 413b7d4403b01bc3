First whole sign-off run of the cluster
=======================================

The sign-off command ran every check on the cluster of ``cluster-route-1``,
with the eight partitions as hardened blocks taken from route-4 of the
partition (abstract, GDS and timing views at SS, TT and FF), its power sources
on the bumps that the cluster owns (``signoff/cabac_cluster.bumps.toml``), and
``patience`` 2. It was stopped after 80 minutes on five cores, while its DRC step was still
running on the top's GDS, so drc, levels and record were not judged.

Passed: lock, size, structure, design, grid, placement, macros, corners,
parasitics, electrical, slack, clocks, exceptions, constrained, sdc,
coverage, bench (9 runs), gatesim (18 items), mutants, routing, lvs. By the
timing views the top's worst setup slack at SS is +269 ps and its worst hold
slack at FF +11 ps; the flat timing of ``cluster-route-1`` reads worse, since
the views hide the partitions' clock trees.

::

   FAIL  equiv        fail macros: 64 of 1488 macro inputs differ from the synthesised netlist:
                      g_partition[7].u_partition/scan_in[0], ...
   FAIL  rtl          fail macros: 64 of 1488 macro inputs differ from the RTL
   FAIL  crossings    fail unlisted/func: 558 crossings with no [[crossing]] entry:
                      reg_rst_n (asynchronous) to u_port_reset_sync.u_sync.meta (reg_clk), ...
   ERROR power        macro.report: there is no file .../signoff/cabac_partition/report.json
   ERROR ir           macro.report: there is no file .../signoff/cabac_partition/report.json

Diagnosis:

- equiv and rtl: the partitions' scan inputs are tied low in the RTL and
  joined into the top's chains at layout, and the configuration can excuse
  only top ports. The cluster RTL is to wire the partitions' chains itself,
  so that layout only appends the top's flops ahead of the scan outputs
  (``signoff/pending``).
- crossings: the register port's crossings were not listed. Each now has its
  scheme and reason in ``signoff/cabac_cluster.toml``; the check has not been
  run again.
- power and ir need the partition's own sign-off report, whose run was still
  going when the top's power step started; they were not run.
