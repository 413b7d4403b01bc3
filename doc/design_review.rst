Design review
=============

Each row is a fault with a concrete failing case. Rows R1 to R9 were found in
the plan before design work, and rows S1 to S5 in the interface and
microarchitecture chapters; P1 records a change of plan figures that those
chapters made. Rows F1 to F7 were found in the layouts and checks of the
second milestone, and F8 to F11 in release 1.0. Rows E1 to E7 are the review
of the release 1.1 change, G1 to G4 of the 1.1 GHz grade, and H1 to H6
of the six faults mended in release 1.3. The fixes are in the plan, the interface chapter, the flow
and the checks, and the last column names the test or run that covers each
row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 68-row picture ends with row 67 on P3 sending a snapshot that no row
       uses. P4 loads it for row 4 of the next picture and stays one snapshot
       behind. A picture one CTU wide waits forever.
     - high
     - Row-start flags init, sync and send. Send only when the next row
       continues the slice and the picture is at least two CTUs wide.
       Snapshots carry their row, and the receiver checks it. Rows map to
       partitions continuously across pictures.
     - ``cabac_cluster_tb +test=pictures``, ``+test=narrow1``,
       ``cabac_partition_tb +test=narrow``, Murphi model ``make model``
   * - R2
     - With the output stalled and a short CTU 2, CTU 3 retakes the shadow
       while it is still being copied, and the next row's snapshot mixes two
       CTUs.
     - high
     - The coder holds at the next CTU start until the copy is complete, at
       most 38 cycles once a row. The stall run decodes the row that loads the
       snapshot.
     - ``cabac_partition_tb +test=stall``, ``make model``
   * - R3
     - ``split_cu_flag`` and ``cu_skip_flag`` of row 1, CTU 0 need the CU
       above, in a row that the partition never sees.
     - high
     - CTU_START carries the above CTU's bottom-edge depths, skip flags and
       availability.
     - ``cabac_partition_tb +test=above``
   * - R4
     - A substream containing 00 00 01 grows by one byte in emulation
       prevention, but its entry point left that byte out.
     - high
     - The packer counts the emulation-prevention bytes of its own substream.
       Each substream ends byte-aligned on a nonzero byte, so the count is
       exact.
     - ``cabac_partition_tb +test=emulation`` (a substream forced to hold
       00 00 0x patterns) and every run's entry-point check
   * - R5
     - With about 160 mW on 18 VDD bumps the top's 2.25% share does not
       hold, and the PLL sites could take three bumps of one rail beside P5
       and P6.
     - high
     - Split 2.5% top and 0.5% partition at 1.25 x peak. Wide M8 and M9
       straps under every pad, sources spread over each pad, PLL sites two of
       each rail.
     - grid-only top run ``make ir-grid``, the top's IR check at sign-off,
       and ``make ir-exact`` with the partitions' routed grids
   * - R6
     - At 250 pixels per 1,000 cycles P0 to P3 code 9 rows of a 68-row
       picture in 17.7 M cycles against a 16.58 M-cycle period, about 1,875
       per 1,000 cycles for the cluster.
     - medium
     - Rows map by the global row count. The partition target is 275 (268 on
       a per-picture schedule, plus the CTU-start and row-start waits).
     - ``cabac_partition_tb +test=workload`` against 275,
       ``cabac_cluster_tb +test=workload`` against 2,000 and
       ``+test=pictures``
   * - R7
     - A full 8K picture takes 16.6 M cycles, far beyond the bench's time
       limit, and the workload is repeated for netlists, mutants and power.
     - medium
     - The workload is a strip at least 16 CTUs wide. The picture rate is
       derived from its window figure in the workload chapter.
     - ``cabac_cluster_tb +test=workload``, CI bench check within its time
       limit
   * - R8
     - A BIST start during core reset or in mid-traffic loses the first queue
       writes or a snapshot move, which never stalls.
     - medium
     - A start is accepted only out of reset and idle. Link readies and
       credits stay low during BIST, and only a core reset leaves it.
     - ``cabac_partition_tb +test=bist``, ``cabac_cluster_tb
       +test=registers``, ``+test=reset_core``, and ``make
       bist-check-cluster`` on the final netlists
   * - R9
     - 64 partition chains make 16 ``clk`` chains, and the ``reg_clk``
       registers a 17th, against 16 scan port pairs.
     - medium
     - ``scan_in[16:0]`` and ``scan_out[16:0]``, chain 16 for ``reg_clk``
       alone.
     - CI floorplan and scan check, scan-shift simulation through all 17
       chains
   * - S1
     - A pricing result depended on when the shadow changed, so one
       candidate could be priced against two CTUs' states.
     - high
     - A candidate uses the shadow current when its first beat is accepted.
       No new candidate is accepted while a retake waits. The result carries
       the shadow's sequence number and CTU column.
     - ``cabac_partition_tb +test=pricing``
   * - S2
     - A registered copy of the ``ready`` input of an output link lags the
       receiver by one cycle, so one beat is lost and the next repeated.
     - high
     - ``rate_rsp_ready`` and ``sub_ready`` drive the output register's load
       enable directly, with a port budget of their own (plan, Timing
       budgets).
     - ``cabac_partition_tb +test=backpressure``,
       ``cabac_cluster_tb +test=backpressure``
   * - S3
     - The split IR analysis feeds each partition as a uniform sink and misses
       the macro current beside the keep-out, where P5 has one VDD bump left.
     - high
     - The top run includes each partition's M6 straps, fed at the real M7
       crossings, with cell and macro currents at their placed positions.
     - ``make ir-exact``
   * - S4
     - In a picture exactly two CTUs wide the snapshot was tied to the start
       of CTU 2, which never comes, and the next row waits forever.
     - high
     - The snapshot marker follows CTU_END of CTU 1 whether or not CTU 2
       exists.
     - ``cabac_partition_tb +test=narrow``,
       ``cabac_cluster_tb +test=narrow2``
   * - S5
     - The outcome of ``reg_rst_n`` alone, or ``rst_n`` alone, at the register
       port was undefined for an access in progress.
     - medium
     - Defined in the interface chapter, Resets.
     - ``cabac_cluster_tb +test=reset_core``, ``+test=reset_reg``
   * - P1
     - The plan counted about 190 states in 48 snapshot words. The enabled
       Main-profile tools have 151, in 38 words.
     - low
     - Plan figures changed. A move takes 42 of its 54 cycles (43 in the
       first count, which took the macro read as a stage of its own), and the
       copy hold is at most 38 cycles.
     - ``cabac_cluster_tb +test=pictures`` (every sync row loads a
       snapshot and every substream is decoded), ``make model``,
       ``make latency`` (every move timed, worst 42 cycles)

   * - F1
     - The hierarchical IR run counted the partitions' M6 straps twice, drew
       the top's cells at default activity and took M8 and M9 at M7's sheet
       resistance, so its 2.48% at 1.25 times peak, with 0.5% left to the
       3.0% limit, was optimistic by an unknown amount.
     - high
     - An exact flat solve of the top's routed grid with eight copies of the
       partition's routed grid, each via joined to the partition's own strap,
       every instance at its own level's workload power, and M8 and M9 at
       the kit's resistance. No grid change was needed.
     - ``make ir-exact`` (``ir-exact-1``: VDD 2.429% at P5, VSS 2.109% at
       P7)
   * - F2
     - The flat timing run left 69 drivers without parasitics, and 16 partly
       annotated, without naming their nets, so a net lost at a partition
       boundary would pass unseen.
     - medium
     - The flat check names every driver without parasitics and fails on a
       reader warning, a partly annotated driver, or any driver outside two
       load-free classes (the unused carry of FAx1 and one tie left by scan
       stitching). Dropping two nets from a partition's SPEF makes it fail.
     - ``make flat-timing`` (``flat-2``: 69 drivers in the two classes, none
       partly annotated)
   * - F3
     - The cluster met setup at SS by 11.7 ps, the slimmest margin in the
       project, on paths from the north link ports into the partitions.
     - medium
     - The paths were BUFx2 chains that repair had left at zero slack; the
       top's tree was balanced with the partitions' registers and did not
       limit them. A post-route ECO stage repairs both levels to a 40 ps
       setup margin on the extracted wires.
     - ``eco-1`` (cluster +38.2 ps, partition +41.2 ps)
   * - F4
     - In the partition's sign-off configuration the catch-all port rule
       stood ahead of the north links' rules, so the command held those links
       to 0.5 ns and never saw their 0.6 ns and 0.55 ns budgets.
     - low
     - The named rules stand first. An early run with the north inputs'
       delay lowered to 0.56 ns fails on those 119 inputs.
     - ``make early``; the lowered-delay run fails with "max at least 0.6"
   * - F5
     - One partition mutant and six cluster mutants survive the sign-off
       command's draw and are judged equivalent, or timing-only, by
       reasoning alone.
     - medium
     - Six are proved equal by ``tests/mutants/prove.sh``: three cluster
       survivors by the equivalence checker, ``binarizer_decode``
       ``new_rows[3]`` under the split-grid rule and ``snapshot_unit``
       ``in_enable`` behind a sender that keeps the credit rule by a
       sequential miter, and the partition's shadow clock gate by the miter
       in two steps with ``scan_en`` at 0. Each control patch comes out as
       different. ``binarizer_packer`` ``pending_closed`` changes only cycle
       timing, which the interface chapter (Link protocol) states is not part
       of the interface within the throughput and snapshot bounds, so it is
       no deviation from the interface and its row left ``signoff/pending``
       in release 1.2; it is neither proved equal nor killed.
     - ``tests/mutants/prove.sh`` (``mutant-proofs-1``); sign-off mutants
       check
   * - F6
     - CI took 31 to 41 minutes against the 20 aimed at, because it routed
       the partition, wrote its views and placed the cluster.
     - low
     - CI keeps the function checks, the partition through global placement
       with its equivalence and floorplan check, the early checks and the
       four-state reset checks, and runs them side by side. The cluster's
       early check reads a synthesis with the partition as a black box.
     - ``.ci/run`` (17.7 minutes in a clean clone of commit 92f68fe)
   * - F7
     - The two latencies that the specification fixes were derived, not
       measured: the snapshot move (54 cycles at most) and one same-context
       bin a cycle with the forwarded state.
     - medium
     - The cluster bench times every move at the macros' pins and fails past
       54 cycles. The partition bench codes 320 bins on one context back to
       back and fails if they take more than 320 cycles or if the bytes equal
       those of a coder without the forward.
     - ``make latency`` on RTL and final netlists (worst move 42 cycles,
       every same-context bin one cycle)

   * - F8
     - The partition's report gives 28.7 mW of memory power, and the notes
       called it the specification's figure. It is 16.7 mW of Liberty power
       plus the 12.0 mW that the specification assumes, because the sign-off
       command adds the two; the exact IR run did the same.
     - medium
     - The notes and the plan give the composition. The command's figures
       stay as conservative sign-off figures. ``make ir-exact`` solves the
       specification's load (memories at the assumed figures alone) as the
       main result and the conservative load beside it, each held to 3%.
     - ``make ir-exact`` (``ir-exact-2``: 1.13% and 1.20% at the
       specification's load, 2.43% and 2.11% conservative)
   * - F9
     - Each DRC draw of the sign-off command reads 36 of the partition's 121
       windows and 276 of the cluster's 1,378, favouring those with more
       wires, so most of the handed-over top GDS had not been read by any
       run.
     - medium
     - Further draws with the command's own ``--seed`` on the released
       layouts, and the union of the windows read by all draws, counted by
       ``checks/drc_windows.py``. The windows that no draw read are named as
       a share of the die. No draw found a marker beyond the stock rules. The
       partition's five draws read 90 of 121 windows (74.4% of the die)
       and the cluster's five read 729 of 1,378 (52.9%); the rest of each
       die has not been read by any run (``drc-draws-1``).
     - ``drc-draws-1``
   * - F10
     - The cluster's clock skew rose from 25.5 to 32.7 ps between the runs
       before and after the ECO stage was added, and the cause was not
       traced.
     - low
     - Both sides of the stage, judged on one build, read 32.74 ps, and the
       stage changes no clock net (sinks, cells, places and routed lengths
       compared on all 242). The rise came with the tree built again on the
       partition's new views.
     - ``eco-1`` (Clock skew across the ECO stage)
   * - F11
     - The interface said that a CONTROL write starts BIST in every idle
       partition, and that a write that waited through the core reset starts
       it. The register bank starts all eight partitions or none, and a start
       performed in the first cycle after the core reset reaches each
       partition before it accepts a start, so no partition runs.
     - medium
     - In release 1.0.1 the interface stated what the RTL did, and the RTL
       was not changed. From release 1.3 such a start is refused (H4).
     - ``cabac_cluster_tb +test=registers`` (one partition busy: STATUS
       0x000100DF, none started)

Row tag registers (release 1.1)
-------------------------------

The change that adds the four row tag registers to the top, as an ECO on the
released cluster, was reviewed in the same way before its ECO was run. The
reviewer had the requirements, the plan, the interface chapter and the
change, and worked cases through them; a timing trial on the released
database used placement-estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The relay holds a word when ``rst_n`` falls. The reset reaches the
       relays three cycles later, so the register takes the word, and a read
       performed in those cycles is acknowledged with it. The change said
       such words are lost.
     - medium
     - The interface says that a read whose handshake overlaps the fall of
       ``rst_n`` returns the values from before the reset, which may include
       those words, or tag 0 and seen 0, and that the registers clear with
       the relays, one cycle before the partitions.
     - ``cabac_cluster_tb +test=reset_core`` on the patched design
   * - E2
     - The rule for a read that races a move named the cycle of the move's
       first word, which is not visible at the ports, so no test could tell
       a late update from a correct one.
     - medium
     - The outcome is tied to events at the ports: no tag of a move before
       syntax link p accepts CTU_END of CTU 1 of the send row; that tag or a
       later one once a block of the next row has left on ``bs_*`` or STATUS
       has shown the partition idle after that word.
     - ``cabac_cluster_tb +test=workload`` and ``+test=pictures`` on the
       patched design
   * - E3
     - An 8K picture has 68 rows, so partition 4's tag goes from 60 to 0 at
       the next picture, and with pictures of 8 rows partition 0's tag never
       changes. The change said a tag changes only when a later row starts.
     - medium
     - The interface says that the tag is the row within the picture and can
       fall or repeat across pictures.
     - ``cabac_cluster_tb +test=pictures`` on the patched design
   * - E4
     - No bench read 0x08 to 0x0B, so a tag taken from the wrong relay or a
       seen bit tied to 1 would pass.
     - medium
     - The patched bench reads the registers in every cluster run, against
       what the stimulus sent.
     - patched ``cabac_cluster_tb``, all runs; ECO sign-off mutants
   * - E5
     - The scan-shift check read the placed netlist with the release's chain
       lengths, so it would pass without the 104 new flops.
     - medium
     - The ECO's own checks run scan shift, four-state reset and BIST on the
       ECO's final netlist, with the chain lengths that the ECO script
       reports.
     - ``make own-checks-eco`` at commit 0cd47f9
   * - E6
     - The change counted some 250 gates; the spine wires of up to 492 um
       need repeaters, about 430 cells in all.
     - low
     - The ECO added 608 cells: 302 of logic and 306 repeaters and sized
       cells from the repair.
     - ``eco-row-tags-1``
   * - E7
     - ID still reads 0x43414243, and on release 1.0 the new addresses read 0
       like tag 0 and seen 0, so firmware cannot tell the releases apart.
     - low
     - None in this change: the asked change is the four registers, and ID is
       part of the released interface. The release is named by the
       hand-off's manifest.
     - none

The 1.1 GHz grade (release 1.2)
-------------------------------

Rows G1 to G4 were found in the grade's build and checks of 2026-12-21
(``grade-1100-closure-1``). The grade changes no
RTL. G1 was corrected in the cluster bench for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The cluster bench's ``registers`` run read STATUS and, if a partition
       was still busy, wrote CONTROL to start BIST and expected the start
       refused. The interface (Registers) starts BIST when the idle bits read
       1 in the cycle in which the write is performed, and the write is a
       later transaction of the register port, on its 10 ns clock, so the
       partitions could finish their traffic in between and the start was
       accepted ("BIST start in traffic not marked refused"). With the
       bench's own seed (``+seed``), release 1.1's bench fails so at
       1.005 ns with seed 4 and at 0.909 ns with seeds 1, 4 and 9 of 1 to 12.
       An earlier reading gave 1.005 ns as passing with seeds 1 to 12; it
       did not vary that seed.
     - medium
     - The bench is corrected in ``run_registers`` alone (the one change to
       ``tb/`` against tag release-1.1). The refused start now holds
       partition 3 short of its row's last word across the CONTROL write,
       asserts that partition 3 reads busy and that bit 16 is set, and after
       the traffic that STATUS reads 0x000100FF. The start that can meet
       the end of traffic stays in as a task of its own,
       ``start_at_end_of_traffic``, with a random wait of up to 400 cycles
       after the links drain. It passes on either outcome that the
       interface allows (Outcome of a start request at the end of traffic)
       and fails on a mixture. ``eco/row_tags.patch`` gained only new bench
       hunks, since its hunk after the ERROR check no longer applied.
     - ``cabac_cluster_tb +test=registers`` at 1.005, 0.95, 0.93 and
       0.909 ns with seeds 1 to 12, on RTL and on the grade's final
       netlist; the ``[[fault]]`` entries ``start_accepted_busy`` and
       ``start_refused_idle`` of the three cluster configurations
       (``bench-registers-1``, ``release-1.2-runs``)
   * - G2
     - The grade's first cluster floorplan placed 1,463 of the 1,764 signal
       pins elsewhere than release 1.1 (the pin placer's result follows the
       netlist), which breaks the drop-in.
     - high
     - The floorplan copies every signal pin from the routed DEF of the
       cluster that the grade drops in for (release 1.1's, from release 1.3
       the 995 MHz cluster's) and fails on a pin that either side lacks
       (``flow/cabac_cluster/release_pins.tcl``).
     - the ``[frozen]`` check of ``cabac_cluster_1100`` (ports, pins, pin
       order, outline: 4 of 4)
   * - G3
     - The flat timing check failed on eight adders in the grade's partition
       whose sum drives nothing, which no rule explained.
     - low
     - A rule for an unused sum beside the one for an unused carry; each
       rule still needs the driver to have no load.
     - ``make flat-timing GRADE=1100`` (0 unexplained)
   * - G4
     - The hand-off listed each level's constraints by a wildcard, which would
       have copied the grade's files into the 995 MHz hand-off.
     - low
     - The hand-off names each level's constraint files per grade.
     - ``make handoff GRADE=1100``

Six faults of the partition and the cluster (release 1.3)
---------------------------------------------------------

Rows H1 to H6 were found in the RTL of release 1.2 by directed inputs at
the partition's and the cluster's ports. H1 changes the architecture: the
partition keeps two shadow copies in place of one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Two-beat pricing candidates that overlap on neighbouring lanes kept
       the rate estimator from going idle, and the shadow retake waited for
       it, so once a CTU start reached the coder, coding stopped for as
       long as the pricing traffic lasted (61 of 695 words taken in 50,000
       cycles).
     - high
     - The context array keeps two shadow copies. Every beat accepted at
       ``rate_req_*`` is tagged with the copy current at that edge, and a
       retake loads the other copy once no beat, open candidate or snapshot
       copy still reads it. New candidates are never held for a retake.
       Results still leave in close order, so a sequence number can be
       lower than the one before it (interface, Pricing link), and the
       bench's check of sequence numbers follows the new rule.
     - ``cabac_partition_tb +test=backpressure,pricing_load``
   * - H2
     - A row whose ROW_START and CTU_START had passed and whose further
       words were held back read ``sts_idle`` 1, so a BIST start was
       accepted and the row was lost.
     - high
     - A count of open rows, from ROW_START leaving the syntax ingress to
       the last block of the row leaving the substream buffer, holds
       ``sts_idle`` at 0.
     - ``cabac_partition_tb +test=bist,open_row``,
       ``cabac_cluster_tb +test=start_in_reset,open_row``
   * - H3
     - A first beat held in the rate ingress behind a full lane buffer was
       priced against the copy retaken after it was accepted.
     - medium
     - The copy is fixed at the port by the tag of H1, and a retake waits
       for beats in the ingress that read the copy it loads.
     - ``cabac_partition_tb +test=pricing,held_beat``
   * - H4
     - A CONTROL start whose write waited through ``rst_n`` was performed
       when the idle bits were forced to 1 after the reset, cleared STATUS
       bit 16 and started no partition (F11).
     - medium
     - The idle bits read 0 in reset and until they follow the partitions,
       so such a start is refused. A start whose handshake overlaps the
       fall of ``rst_n`` is refused or ended by the reset (interface,
       Resets).
     - ``cabac_cluster_tb +test=start_in_reset,open_row``
   * - H5
     - After a short ``rst_n``, ``reg_ack`` fell and rose again for the same
       access, because the acknowledge was gated by the core reset brought
       into ``reg_clk`` apart from the handshake.
     - high
     - The core reset no longer reaches the register port's acknowledge,
       and the crossing waiver states the handshake's real reset behaviour.
     - ``cabac_cluster_tb +test=reset_edges,ack_in_reset``
   * - H6
     - The registers that drive ``ready`` and ``valid`` took the late copy of
       the reset, so a port still took or gave a beat at the edge at which
       the logic behind it was reset.
     - medium
     - Every partition port's ``ready`` and ``valid`` are gated by a reset
       copy of their own, and the merger's ``bs_valid`` by its reset. The
       interface gives the edges (Link protocol, Resets).
     - ``cabac_partition_tb +test=reset,reset_ports``,
       ``cabac_cluster_tb +test=reset_edges,ack_in_reset``

Results
-------

Every bench run named above passes, at both levels, in the sign-off
command's bench check (15 partition items and 13 cluster items) and in its
gate simulation of the synthesized and routed netlists, in the clean run of
commit 50c5cf4 (``signoff-clean-1``) and in the release runs on that build
(``release-1.0``). ``make model`` checks 3,987,254 states of the ring and the
merger without an error; it was not run again on that commit. For R5 and S3,
the top's IR check at sign-off reads 1.57% at 331 mW, and ``make ir-exact``,
with the top's routed grid and the eight partitions' routed grids solved as
one network, reads a worst of 2.43% (VDD, P5, at the outgoing snapshot
memory) at 1.25 times peak, against the 3.0% of both levels together. For
R8, ``make bist-check-cluster`` runs the BIST of all 40 memories on the final
netlists and reports a fault planted in one memory at that memory alone. For
R9, the floorplan and scan check passes at both levels, and the scan-shift
simulation passes through all 8 partition chains and all 17 chains of the
routed cluster. F1 to F7 name their own runs, and F5 stays open.
