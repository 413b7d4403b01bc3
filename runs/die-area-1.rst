Die-area goals: attempts (die-area-1)
=====================================

The sign-off limits hold both levels to the outline of the RTL freeze: the
partition's die at most 11,306 um2 and the cluster's at most 135,211 um2.
The partition's floorplan sizes its core from the synthesized netlist at 53%
utilization, with the five memories' 1,158.7 um2 counted in, and rounds each
side up to two rows or two sites. The die is the core and 1.08 um on every
side. The goal is therefore met by a netlist of at most 4,586.1 um2 of cells:
its core is then at most 104.112 x 104.220 um, and its die 106.272 x 106.380
um (11,305.2 um2). The cluster's die follows from the partition's outline.
Its floorplan adds the channels, the spine, the north strip and the PLL gap,
which did not change. Each attempt below is judged by the outline that its
netlist gives, as the floorplan log prints it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2)
     - Partition die (um)
     - Die area (um2)
     - Goal
   * - release 1.2, one shadow copy (0cd47f9)
     - 33,473
     - 6,620
     - 4,580.0
     - 106.272 x 106.380
     - 11,305.2
     - met
   * - release 1.3, two shadow copies (1fe56c1)
     - 35,779
     - 7,642
     - 5,099.0
     - 110.916 x 111.240
     - 12,338.3
     - missed
   * - attempt 1: the copies stored as latest and earlier
     - 36,524
     - 7,641
     - 5,081.9
     - 110.700 x 110.700
     - 12,254.5
     - missed
   * - attempt 2: enabled registers behind clock gates (a8a66d2)
     - 29,250
     - 7,641
     - 4,555.4
     - 106.056 x 106.380
     - 11,282.2
     - met

The release 1.2 row is a synthesis of commit 0cd47f9 with the synthesis
script of commit 1fe56c1, outside the flow, with its outline by the
floorplan's rule; release 1.2's layouts had that outline. The release 1.3 row is the
floorplan log of the 995 MHz build of release 1.3 (``release-1.3-runs``,
clone a). The attempt rows are ``make floorplan`` at the commits named, for
attempt 1 on commit 1fe56c1 with the patch below applied.

Where the mend's area lies
--------------------------

A synthesis that keeps each module apart placed the growth from release 1.2
to release 1.3 in the context array: +535.0 um2 of the whole +519.9 um2.
Every other module moved by less than 21 um2. In such a synthesis attempt 1
(below) came to 5,084.4 um2 of cells. A measuring variant of it, in which the
lanes read the latest copy alone, lost the earlier copy with its reads and
came to 4,570.1 um2. The 514.3 um2 between them are the earlier copy's 1,057
flip-flops (308.2 um2) and the lanes' selection between the copies (206.1
um2). Each lane reads any of 151 contexts in either copy, so its read chooses
among 302 words of 7 bits.

Attempt 1: the mend's own cells
-------------------------------

In release 1.3 each copy has its own clock gate. A retake loads the copy
that is not current. The lanes select by their candidate's copy number, and
the snapshot word by ``current_copy``. Attempt 1 keeps the copy numbers at
the ports and changes only the storage. Both copies sit behind one gate. A
retake moves the latest copy into the earlier one and loads the live states
into the latest. A lane's copy number, taken against ``current_copy``, then
selects between latest and earlier, and the snapshot word reads the latest
copy with no selection.

The snapshot's selection went, but the lanes' selection and the earlier
copy's flip-flops stayed. The cells came to 5,081.9 um2, 17.1 um2 below
release 1.3, and the die to 12,254.5 um2. The attempt misses the goal, so it
was not taken further, and its RTL was not run through the benches. The
patch, on ``rtl/partition/ctx_array.sv`` at commit 1fe56c1::

    -  logic [6:0]   shadow [2][NUM_CTX];
    -  logic [6:0]   shadow_zero [NUM_CTX];
    -  logic [6:0]   shadow_one [NUM_CTX];
    -  logic [1:0]   shadow_clk;
    +  logic [6:0]   shadow_latest [NUM_CTX];
    +  logic [6:0]   shadow_earlier [NUM_CTX];
    +  logic         shadow_clk;
    ...
    -  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    -    clock_gate u_shadow_gate (
    -      .clk       (clk),
    -      .enable    (shadow_take && (current_copy != 1'(copy))),
    -      .scan_en   (scan_en),
    -      .gated_clk (shadow_clk[copy])
    -    );
    -  end
    -
    -  always_ff @(posedge shadow_clk[0]) begin
    -    shadow_zero <= live;
    -  end
    +  clock_gate u_shadow_gate (
    +    .clk       (clk),
    +    .enable    (shadow_take),
    +    .scan_en   (scan_en),
    +    .gated_clk (shadow_clk)
    +  );
    -  always_ff @(posedge shadow_clk[1]) begin
    -    shadow_one <= live;
    +  always_ff @(posedge shadow_clk) begin
    +    shadow_earlier <= shadow_latest;
    +    shadow_latest <= live;
       end
    -
    -  assign shadow[0] = shadow_zero;
    -  assign shadow[1] = shadow_one;
    ...
    -    assign copy = lane_rd_copy[lane];
    +    assign copy = lane_rd_copy[lane] ^ current_copy;
    ...
    -          group_state[g] <= shadow[copy][32*g + int'(idx[4:0])];
    +          group_state[g] <= copy ? shadow_earlier[32*g + int'(idx[4:0])]
    +                                : shadow_latest[32*g + int'(idx[4:0])];
    ...
    -            snap_rd_word[7*k +: 7] <= shadow[current_copy][4*w+k];
    +            snap_rd_word[7*k +: 7] <= shadow_latest[4*w+k];

Attempt 2: clock gates for the enabled registers
------------------------------------------------

The kit has no flip-flop with an enable pin. A register that holds its word
while its enable is off therefore pays a multiplexer on each bit, and 4,685
of the partition's 7,641 register bits are such bits. Attempt 2 leaves the
RTL as it is and has synthesis put them behind clock gates of the library,
one gate for each set of bits that share an enable. Synthesis chooses the
gates by the registers' activity, under a weight of power. The register
policy that pairs each register with the source's stays as it was.

The synthesis made 429 gates for the 4,685 bits. No gate keeps a
multiplexer, and 233 bits in small sets kept theirs. The cells came to
4,555.4 um2, 543.6 um2 below release 1.3 and 24.6 um2 below release 1.2.
The core is 103.896 x 104.220 um, and the die 106.056 x 106.380 um
(11,282.2 um2). With that partition the cluster's floorplan gives a die of
519.48 x 259.74 um (134,929.7 um2). The attempt meets both goals.

Synthesis gives each gate's scan enable a tie to 0. The layout's scan step
now joins those pins to ``scan_en`` before it stitches the chains, so that
the gated registers take the clock in shift. At a8a66d2 the placed partition
was proved equal to its RTL with scan held off, its placement and floorplan
checks passed, and all eight chains shifted in the gate-level scan run
(``make place equiv floorplan-check-partition scan-check-partition``).

The grade's partition, synthesized at 0.909 ns with the same settings, keeps
the 995 MHz partition's core. Its figures are in ``release-1.4-runs``, with
the layouts, sign-off and own checks of both configurations.
