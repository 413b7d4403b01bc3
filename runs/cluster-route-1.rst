First routing of the cluster
============================

The cluster was placed, given its clock tree and routed on the abstract and
the slow and fast timing views of the routed partition (route-4). The flow's
own timing after extraction read -13.0 ps of setup (TNS -81.5 ps) and +7.1 ps
of hold; the router left no violation.

The tree reached the top's registers at about 640 ps and the partitions' clock
pins at about 285 ps, 16 levels deep, since it aims at 45 ps of slew over a
520 um die and balances each partition by the insertion delay of its view:

::

   Clock clk
    647.45 source latency g_partition[5].u_relay.out_data[12]$_DFF_P_/CLK ^
   -282.51 target latency g_partition[6].u_partition/clk ^

The failing paths are the row pipeline's links, which the top does not
register: the input budget of 400 ps counts from the top registers' mean
arrival, the north-edge buffers take about 280 ps across the north row, and
the partition's port register captures against its own clock pin:

::

   400.00  987.93 ^ input external delay
           992.99 ^ syn_data[425] (in)
          1045.72 ^ rebuffer2491/Y (BUFx3_ASAP7_75t_R)
          1131.42 ^ load_slew6573/Y (BUFx2_ASAP7_75t_R)
          1206.72 ^ load_slew6574/Y (BUFx3_ASAP7_75t_R)
          1265.28 ^ load_slew8593/Y (BUFx2_ASAP7_75t_L)
          1269.58 ^ g_partition[6].u_partition/syn_data[41] (cabac_partition)

Two causes are open. The top's own tree is deeper than the partitions need,
which delays the reference of every top port budget; a top tree with a looser
slew aim on the upper metals would shorten it. And the partitions' port
budget of 600 ps for these links was derived for a north-edge buffer and a
single M7 wire, not for three repeaters; the buffers on these links should
sit in the north strip and drive M7 straight down to the partition's pins.
Neither fix is in yet, and the top has no sign-off run.

Across the hierarchy (``checks/flat_timing.tcl``, the routed netlists and
parasitics of both levels, one corner a session) setup holds at +11.5 ps at
SS, but hold fails by 40.3 ps at SS and 27.4 ps at FF. The worst hold path
runs from a partition's ``snap_in_credit`` flop, clocked at 405 ps through the
partition's own tree, to the top's relay flop, clocked at 582 ps. The partition
views do not show this, because the top balanced their pins by the views'
insertion delay while its own registers sat deeper in a 16-level tree. The
scan-shift check passed through all 8 chains of the routed partition and all
17 chains of the routed cluster.
