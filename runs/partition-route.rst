Routing the partition
=====================

Four routed partitions were judged by the sign-off command's checks that
their changes touched. Each row below is a whole flow from synthesis, with the
RTL unchanged from commit defa88c. Slack is the flow's own, after extraction,
at the slow corner for setup and the worse of both corners for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Result of the checks run
   * - route-1
     - first routing
     - +72.1
     - +6.9
     - 0
     - whole run: structure, electrical, clocks, sdc, ir fail (``signoff-partition-1``)
   * - route-2
     - port buffers, slew repair after global routing, tree slew aim 60 ps,
       macro grid M5 straps at 1.35 um
     - +21.6
     - +8.1
     - 0
     - structure, electrical, sdc, slack pass; ir 0.50% (limit 0.4%); clock
       slew 98 ps at TT (limit 60)
   * - route-3
     - macro grid M5 straps at 0.54 um; tree clusters of 16 sinks within
       12 um, slew aim 45 ps
     - +23.6
     - +8.8
     - 0
     - ir passes; clock slew 158 ps at TT on 53 pins
   * - route-4
     - a clock buffer of its own for each memory
     - +26.7
     - +7.2
     - 0
     - clocks pass

The clock slew of route-2 and route-3 came from the clock tree step, which
hung each memory's clock pins on the nearest leaf net: the bin queue's read
and write clocks (25 fF each) sat on a BUFx4 leaf with eleven flops, and those
flops saw 158 ps at the typical corner:

::

   Net clknet_leaf_71_clk
    Total capacitance: 58.988-60.346
    Driver pins  clkbuf_leaf_71_clk/Y output (BUFx4_ASAP7_75t_R)
    Load pins    u_bin_queue.u_memory.u_macro/rclk  25.000
                 u_bin_queue.u_memory.u_macro/wclk  25.000
                 u_binarizer.sequencer.buffer[2][5]$_DFFE_PP_/CLK ...

Each memory now has a BUFx8 beside the nearest leaf buffer, fed from that
buffer's input, so its clock arrives with the leaf's flops. The IR drop of
route-2 sat on the snapshot macros in the south corners: the macro's current
enters its thin M4 rails, and denser M5 straps over the macro shorten the way
to the grid.
