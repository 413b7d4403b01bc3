Interface
=========

This chapter gives what is seen at the ports of ``cabac_partition`` and
``cabac_cluster``, and at the register port. It is complete enough to build a
testbench from. Bit numbers count from the least significant bit. All times
are cycles of the clock that the port belongs to.

Link protocol
-------------

Every data link is a valid/ready link. A beat is transferred at a rising edge
of the link's clock where both ``valid`` and ``ready`` are 1. A sender that has
raised ``valid`` holds ``valid`` and the data unchanged until the beat is
transferred. A receiver may raise and lower ``ready`` at any time. No link
accepts a beat while the logic behind it is in reset: ``ready`` and ``valid``
read 0 during reset. At the partition they read 0 from the cycle after the
first rising edge of ``clk`` at which ``rst_n`` reads 0, the edge at which the
partition's logic enters reset. No beat is transferred at the first two rising
edges at which ``rst_n`` reads 1, and one can be transferred from the third.

The interface fixes which beats cross each link and in which order, not the
cycles in which they cross. A design that moves the same beats in the same
order at other cycles conforms, as long as it meets the throughput that the
workload chapter sets (275 pixels per 1,000 cycles for a partition, 2,000 for
the cluster) and the snapshot move's bound of 54 cycles. How many bypass bins
the coder takes in one cycle is therefore not part of the interface.

Inside the partition every port is registered, with one exception. The
``ready`` input of an output link (``rate_rsp_ready``, ``sub_ready``) drives
the load enable of that link's output register directly, because a registered
copy of ``ready`` would lose one beat and repeat the next. These inputs have a
port budget of their own (see the plan, Timing budgets).

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 995 MHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``syn_valid``, ``syn_ready``, ``syn_data``
     - in, out, in
     - 1, 1, 64
     - syntax link from the row pipeline
   * - ``rate_req_valid``, ``rate_req_ready``, ``rate_req_data``
     - in, out, in
     - 1, 1, 64
     - pricing requests
   * - ``rate_rsp_valid``, ``rate_rsp_ready``, ``rate_rsp_data``
     - out, in, out
     - 1, 1, 56
     - pricing results
   * - ``sub_valid``, ``sub_ready``, ``sub_data``, ``sub_head``, ``sub_last``
     - out, in, out, out, out
     - 1, 1, 32, 1, 1
     - substream blocks to the merger
   * - ``snap_out_valid``, ``snap_out_data``, ``snap_out_row``
     - out
     - 1, 28, 12
     - outgoing context snapshot
   * - ``snap_out_credit``
     - in
     - 1
     - one-cycle pulse: the next partition's incoming macro became free
   * - ``snap_in_valid``, ``snap_in_data``, ``snap_in_row``
     - in
     - 1, 28, 12
     - incoming context snapshot
   * - ``snap_in_credit``
     - out
     - 1
     - one-cycle pulse: this partition's incoming macro became free
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts the memory test
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 5
     - test finished; one fail bit per macro
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift; the outputs read 0 until scan insertion
   * - ``sts_idle``
     - out
     - 1
     - no row is open, no syntax word, queue entry, pricing request,
       snapshot or substream data is held, and BIST is not running. A row is
       open from its ROW_START until the last block of its substream has left
       on ``sub_*``
   * - ``sts_error``
     - out
     - 3
     - sticky error flags, cleared by ``rst_n`` only

``sts_error`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - a snapshot arrived whose row tag is not the row before the partition's
       current sync row
   * - 1
     - a syntax word had an unknown kind; the word is dropped
   * - 2
     - a pricing beat named a context index of 151 or more that is not 254 or
       255; the bin is priced at zero

Syntax words
------------

A row of CTUs is sent as one ROW_START word, then for each CTU a CTU_START
word, the syntax element words of the CTU in the order of the HEVC standard's
slice segment data syntax (ITU-T H.265, clause 7.3.8), and a CTU_END word.
``syn_data[63:58]`` is the word kind. Fields not listed are 0. The slice
starts at the first CTU of a row. The tool set is fixed: 64x64 CTUs, 8x8
minimum CU, 4x4 to 32x32 TUs, 4:2:0, 8-bit samples, SAO allowed; sign data
hiding, transform skip and transquant bypass disabled, so every sign is coded.

.. list-table:: Row and CTU words
   :header-rows: 1

   * - Kind
     - Name
     - Fields
   * - 0x00
     - ROW_START
     - [57:52] slice QP (0 to 51), [51:50] initialization type (0 I, 1 P, 2
       B; the cabac_init_flag swap is applied upstream), [49] init, [48] sync,
       [47] send, [46:35] row number within the picture
   * - 0x01
     - CTU_START
     - [57:50] CTU column in the row, [49] left CTU available, [48] above CTU
       available, [47:32] above CTU's bottom-edge coding-tree depth for each
       8-pixel column (column c in bits [2c+33:2c+32]), [31:24] above CTU's
       bottom-edge ``cu_skip_flag`` for each 8-pixel column (column c in bit
       24+c)
   * - 0x02
     - CTU_END
     - [57] ``end_of_slice_segment_flag``, [56] last CTU of the row

A row's flags: init means that the contexts are initialized from the tables
with the row's QP and type. A context without an initValue for the row's type
takes initValue 154 (pStateIdx 0, valMps 1). Sync means that the partition
waits for the snapshot of the row above and loads it. Exactly one of init and
sync is 1. Send means that the partition takes a snapshot after CTU 1 of this
row completes and sends it to the next partition. The row pipeline sets send
only when the next row continues the slice and the picture is at least two
CTUs wide.

CTU_END codes ``end_of_slice_segment_flag`` as a terminate bin. When the flag
is 1 the coder flushes and the substream ends. When the flag is 0 and bit 56 is
1, ``end_of_subset_one_bit`` (a terminate bin of value 1) is coded, the coder
flushes, and the substream ends. After CTU_END of CTU 1 in a send row, the
snapshot is taken before any bin of the next CTU is coded.

.. list-table:: Syntax element words
   :header-rows: 1

   * - Kind
     - Syntax element
     - Fields
     - Binarization, first bins' contexts
   * - 0x10
     - ``sao_merge_left_flag``, ``sao_merge_up_flag``
     - [0] value
     - FL 1, context 0
   * - 0x11
     - ``sao_type_idx_luma``, ``sao_type_idx_chroma``
     - [1:0] value
     - TR cMax 2; bin 0 context 0, bin 1 bypass
   * - 0x12
     - ``sao_offset_abs``
     - [2:0] value
     - TR cMax 7, bypass
   * - 0x13
     - ``sao_offset_sign``
     - [0] value
     - bypass
   * - 0x14
     - ``sao_band_position``
     - [4:0] value
     - FL 5, bypass
   * - 0x15
     - ``sao_eo_class_luma``, ``sao_eo_class_chroma``
     - [1:0] value
     - FL 2, bypass
   * - 0x18
     - ``split_cu_flag``
     - [0] value, [3:1] x0/8 in the CTU, [6:4] y0/8, [8:7] cqtDepth
     - context from the left and above depths
   * - 0x19
     - CU_START (no bins)
     - [3:1] x0/8, [6:4] y0/8, [8:7] CtDepth
     - sets the current CU and writes its depth into the neighbour maps
   * - 0x1A
     - ``cu_skip_flag``
     - [0] value
     - context from the left and above skip flags of the current CU
   * - 0x1B
     - ``pred_mode_flag``
     - [0] value
     - context 0
   * - 0x1C
     - ``part_mode``
     - [2:0] PartMode, [3] intra, [4] amp_enabled_flag
     - standard table; bin 0 context 0, bin 1 context 1, bin 2 context 3
       for an asymmetric split of a CU above 8x8, bin 3 bypass
   * - 0x1D
     - ``prev_intra_luma_pred_flag``
     - [0] value
     - context 0
   * - 0x1E
     - ``mpm_idx``
     - [1:0] value
     - TR cMax 2, bypass
   * - 0x1F
     - ``rem_intra_luma_pred_mode``
     - [4:0] value
     - FL 5, bypass
   * - 0x20
     - ``intra_chroma_pred_mode``
     - [2:0] value
     - 4 is "0", else "1" and FL 2 bypass; bin 0 context 0
   * - 0x21
     - ``rqt_root_cbf``
     - [0] value
     - context 0
   * - 0x22
     - ``merge_flag``
     - [0] value
     - context 0
   * - 0x23
     - ``merge_idx``
     - [2:0] value, [5:3] MaxNumMergeCand
     - TR cMax MaxNumMergeCand-1; bin 0 context 0, the rest bypass
   * - 0x24
     - ``inter_pred_idc``
     - [1:0] value, [2] nPbW+nPbH is 12
     - standard; the first bin of a non-12 block takes context CtDepth of
       the current CU, the other bin context 4
   * - 0x25
     - ``ref_idx_l0``, ``ref_idx_l1``
     - [3:0] value, [7:4] num_ref_idx_active_minus1
     - TR cMax num_ref_idx_active_minus1; bins 0 and 1 contexts 0 and 1, the
       rest bypass
   * - 0x26
     - ``mvp_l0_flag``, ``mvp_l1_flag``
     - [0] value
     - context 0
   * - 0x27
     - ``abs_mvd_greater0_flag``
     - [0] value
     - context 0
   * - 0x28
     - ``abs_mvd_greater1_flag``
     - [0] value
     - context 0
   * - 0x29
     - ``abs_mvd_minus2``
     - [15:0] value
     - EG1, bypass
   * - 0x2A
     - ``mvd_sign_flag``
     - [0] value
     - bypass
   * - 0x2B
     - ``split_transform_flag``
     - [0] value, [3:1] log2TrafoSize
     - context 5 - log2TrafoSize
   * - 0x2C
     - ``cbf_luma``
     - [0] value, [3:1] trafoDepth
     - context 1 when trafoDepth is 0, else 0
   * - 0x2D
     - ``cbf_cb``, ``cbf_cr``
     - [0] value, [3:1] trafoDepth
     - context trafoDepth
   * - 0x2E
     - ``cu_qp_delta_abs``
     - [6:0] value
     - prefix TR cMax 5 (bin 0 context 0, bins 1 to 4 context 1), suffix
       EG0 of value-5, bypass
   * - 0x2F
     - ``cu_qp_delta_sign_flag``
     - [0] value
     - bypass
   * - 0x31
     - LAST_POS
     - [4:0] column of the last coefficient in the TU, [9:5] its row, [12:10]
       log2TrafoSize (2 to 5), [14:13] cIdx, [16:15] scanIdx
     - ``last_sig_coeff_x_prefix``, ``_y_prefix``, ``_x_suffix``,
       ``_y_suffix``; column and row swap for the vertical scan (scanIdx 2)
   * - 0x32
     - SUBBLOCK
     - [5:0] subblock index i in scan order, [8:6] xS, [11:9] yS, [27:12]
       significance of scan positions 0 to 15 (bit 12+n), [31:28] scan
       position of the last coefficient when [32] is 1, [32] the subblock
       holds the last coefficient, [33] i is 0
     - ``coded_sub_block_flag`` and ``sig_coeff_flag``
   * - 0x33
     - COEFF
     - [15:0] absolute level, [16] sign (1 negative) of the first level,
       [33:17] and [50:34] the second and third, [52:51] count (1 to 3)
     - ``coeff_abs_level_greater1_flag``, ``_greater2_flag``,
       ``coeff_sign_flag``, ``coeff_abs_level_remaining``

Each TU with coded coefficients is sent as LAST_POS, then for each subblock
from the last one down to subblock 0 a SUBBLOCK word followed by COEFF words
that carry the subblock's nonzero levels from the highest scan position down.
A SUBBLOCK word whose significance is 0 has no COEFF words. The binarizer
emits the subblock's bins in the standard order: the coded
``coded_sub_block_flag``, the coded ``sig_coeff_flag`` bins, at most eight
greater1 flags, at most one greater2 flag, the signs, and the remaining
levels. Context selection, ``cRiceParam`` and ``ctxSet`` follow the HEVC
standard, clause 9.3.4.2.

Neighbour maps. The binarizer keeps the coding-tree depth and
``cu_skip_flag`` of the last CU written at each of eight 8-pixel columns (the
above map) and eight 8-pixel rows (the left map). CTU_START loads the above map
from its fields. CU_START writes the CU's depth over its columns and rows.
``cu_skip_flag`` writes its value over the current CU's columns and rows. The
left map carries over from one CTU to the next in the row. A neighbour at x0/8
of 0 is available when CTU_START bit 49 is 1, and at y0/8 of 0 when bit 48 is
1. Inside the CTU every neighbour is available.

Context indices
---------------

The partition holds 151 context variables, numbered as below. Each is 7 bits:
``pStateIdx`` in bits [6:1] and ``valMps`` in bit 0.

.. list-table::
   :header-rows: 1

   * - First index
     - Count
     - Syntax element
   * - 0
     - 1
     - ``sao_merge_left_flag``, ``sao_merge_up_flag``
   * - 1
     - 1
     - ``sao_type_idx_luma``, ``sao_type_idx_chroma``
   * - 2
     - 3
     - ``split_cu_flag``
   * - 5
     - 3
     - ``cu_skip_flag``
   * - 8
     - 1
     - ``pred_mode_flag``
   * - 9
     - 4
     - ``part_mode``
   * - 13
     - 1
     - ``prev_intra_luma_pred_flag``
   * - 14
     - 1
     - ``intra_chroma_pred_mode``
   * - 15
     - 1
     - ``rqt_root_cbf``
   * - 16
     - 1
     - ``merge_flag``
   * - 17
     - 1
     - ``merge_idx``
   * - 18
     - 5
     - ``inter_pred_idc``
   * - 23
     - 2
     - ``ref_idx_l0``, ``ref_idx_l1``
   * - 25
     - 1
     - ``mvp_l0_flag``, ``mvp_l1_flag``
   * - 26
     - 3
     - ``split_transform_flag``
   * - 29
     - 2
     - ``cbf_luma``
   * - 31
     - 4
     - ``cbf_cb``, ``cbf_cr``
   * - 35
     - 1
     - ``abs_mvd_greater0_flag``
   * - 36
     - 1
     - ``abs_mvd_greater1_flag``
   * - 37
     - 2
     - ``cu_qp_delta_abs``
   * - 39
     - 18
     - ``last_sig_coeff_x_prefix``
   * - 57
     - 18
     - ``last_sig_coeff_y_prefix``
   * - 75
     - 4
     - ``coded_sub_block_flag``
   * - 79
     - 42
     - ``sig_coeff_flag``
   * - 121
     - 24
     - ``coeff_abs_level_greater1_flag``
   * - 145
     - 6
     - ``coeff_abs_level_greater2_flag``

Pricing link
------------

A candidate is a sequence of bins. Its beats carry up to four bins each, and
the beat with bit 51 set closes it.

.. list-table:: ``rate_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [63:52]
     - candidate tag, returned with the result
   * - [51]
     - last beat of the candidate
   * - [50:48]
     - bins in this beat, 1 to 4
   * - [9k+8:9k+1]
     - bin k's context index (0 to 150, 255 bypass, 254 terminate)
   * - [9k]
     - bin k's value

A beat goes to lane ``tag mod LANES``. A lane prices one bin per cycle and
holds one open candidate, so the row pipeline closes a candidate before it
sends another with the same lane. The request link stalls while the lane's
two-beat buffer is full.

A bin's cost is read from the shadow copy of the contexts. The cost of a
regular bin is ``round(256 * -log2(p))``, where p is the probability that
the state gives to the bin's value, from ``pLPS = 0.5 * a^pStateIdx`` with
``a = (0.01875 / 0.5)^(1/63)``. A bypass bin costs 256. A terminate bin costs 0
for value 0 and 1792 for value 1.

A candidate is priced against the shadow copy that is current when its first
beat is accepted, and all of its bins read that copy. The partition holds two
shadow copies. A retake loads the copy that is not current and makes it
current, once no accepted beat and no open candidate still reads that copy.
New candidates are never held for a retake, so a retake waits only for the
candidates accepted before the previous retake.

.. list-table:: ``rate_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [55:44]
     - candidate tag
   * - [43:32]
     - sequence number of the shadow copy that priced it: the number of
       retakes since ``rst_n``, modulo 4,096
   * - [31:24]
     - CTU column of that copy: the column of the CTU_START that retook it,
       2 for the retake after CTU 1 of a send row, 255 before the first retake
   * - [23:0]
     - total cost in 1/256 bit, modulo 2^24

A shadow copy is retaken at every CTU start and at the snapshot point after
CTU 1 of a send row. Its contents are undefined until the first retake after
``rst_n``, so a result with sequence number 0 carries no defined cost.

Results leave in the order in which the candidates closed, a candidate
being closed when its last beat is accepted. A candidate accepted after a
retake can close before one accepted before it, so a result's sequence number
can be lower than that of the result before it.

Substream link
--------------

The partition's coded bytes leave as blocks. A block is at most 1,024 bytes,
one half of the substream buffer. Each block is two header beats (``sub_head``
1) and then its data beats (``sub_head`` 0), with ``sub_last`` 1 on the last
data beat. Data bytes are in stream order, the first in bits [31:24]; unused
bytes of the last beat are 0.

.. list-table:: Header beats
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [31]
     - last block of the substream
   * - 0
     - [30:19]
     - row number
   * - 0
     - [18:8]
     - bytes in this block, 1 to 1,024
   * - 0
     - [7:0]
     - 0
   * - 1
     - [31:0]
     - on the last block, the substream's length in bytes after emulation
       prevention (its entry point offset); otherwise 0

The packer counts the emulation-prevention bytes that the substream will need:
one for each position where two zero bytes are followed by a byte of 0x03 or
less, the run of zeros starting again after each such position. A substream
ends in a nonzero byte, so no such pattern spans two substreams.

Snapshot link
-------------

A snapshot is 38 words of 28 bits. Word w holds contexts 4w to 4w+3, context
4w+k in bits [7k+6:7k]; the unused slot 151 is 0. The sender starts a move
only while it holds a credit, and then sends the 38 words in order on 38
consecutive cycles, each with ``snap_out_row`` set to its own row number. It
starts with one credit after reset. The receiver sends a credit pulse after
the snapshot has been loaded into its live contexts, or after it has dropped
a snapshot whose tag was wrong.

A move takes 42 cycles from the first read of the outgoing macro to the last
write of the incoming one, both cycles counted: 38 reads and four stages after
the last (output port register, top relay register, input port register and
macro write). The macro gives its data on the edge that takes the read, so the
read is no stage of its own. A move must end within 54 cycles.

BIST
----

``bist_start`` is ignored at the first two rising edges of ``clk`` at which
``rst_n`` reads 1, and is accepted from the third while ``sts_idle`` is 1.
Otherwise it is ignored. Once accepted, the partition runs march C- over each
of its five macros in turn. While it runs, ``syn_ready``, ``rate_req_ready``
and the snapshot credit stay 0, and ``sts_idle`` is 0. At the end
``bist_done`` rises and stays 1, with ``bist_fail`` set for each macro that
failed. Only ``rst_n`` leaves this state, because the test has overwritten the
macros. Until then the links stay closed, ``sts_idle`` reads 1 and a further
``bist_start`` is ignored.

``bist_fail`` bits: 0 outgoing snapshot macro, 1 incoming snapshot macro, 2
bin queue, 3 substream buffer half 0, 4 substream buffer half 1.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; core reset, asynchronous at the pin and synchronized into
       ``clk`` for assertion and release, so ``clk`` must run during reset
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - register-port clock, 100 MHz; its reset, synchronized into
       ``reg_clk`` like ``rst_n``, held low for at least three ``reg_clk``
       cycles
   * - ``syn_valid``, ``syn_ready``, ``syn_data``
     - in, out, in
     - 8, 8, 512
     - syntax link p in bit p and bits [64p+63:64p]
   * - ``rate_req_valid``, ``rate_req_ready``, ``rate_req_data``
     - in, out, in
     - 8, 8, 512
     - pricing requests of partition p
   * - ``rate_rsp_valid``, ``rate_rsp_ready``, ``rate_rsp_data``
     - out, in, out
     - 8, 8, 448
     - pricing results of partition p in bits [56p+55:56p]
   * - ``bs_valid``, ``bs_ready``, ``bs_data``, ``bs_head``, ``bs_last``
     - out, in, out, out, out
     - 1, 1, 128, 1, 1
     - slice data blocks to the stream muxer
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 6, 32
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 17, 17
     - scan shift; the outputs read 0 until scan insertion

Rows map to partitions by the global row count modulo 8, across pictures. The
row pipeline sends row r on syntax link r mod 8. The snapshot ring runs from
partition p to partition (p+1) mod 8 with one register stage in each
direction in the top.

Slice data output
-----------------

The merger takes whole blocks from the partitions in round-robin order,
starting after the partition last served, and passes each block unbroken.
After ``rst_n`` the lowest-numbered partition with a block goes first.
A block is one header beat (``bs_head`` 1) and its data beats, with
``bs_last`` 1 on the last data beat. A data beat holds 16 bytes, the first in
bits [127:120]; unused bytes of the last beat are 0.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [127:125]
     - partition (substream source)
   * - [124:113]
     - row number
   * - [112:102]
     - bytes in this block
   * - [101]
     - last block of the substream
   * - [95:64]
     - entry point offset on the last block, else 0
   * - other
     - 0

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
cluster performs the access and raises ``reg_ack``, with ``reg_rdata`` valid
for a read. The host then lowers ``reg_req``, and the cluster lowers
``reg_ack``. The host holds its outputs until ``reg_ack`` falls. Every
register lives in the ``clk`` domain, so every access crosses into it.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - read
     - 0x43414243
   * - 0x01
     - CONTROL
     - write
     - bit 0 written as 1 requests a BIST start in all eight partitions
       (see below); reads 0
   * - 0x02
     - STATUS
     - read
     - [7:0] ``sts_idle`` of each partition, [15:8] ``bist_done``, [16] the
       last BIST start was refused because a partition was not idle
   * - 0x03
     - BIST_FAIL_LOW
     - read
     - ``bist_fail`` of partitions 0 to 5, five bits each, partition p at
       [5p+4:5p]
   * - 0x04
     - BIST_FAIL_HIGH
     - read
     - partitions 6 and 7 in bits [4:0] and [9:5]
   * - 0x05
     - ERROR
     - read
     - ``sts_error`` of partition p in bits [3p+2:3p]
   * - 0x06
     - SCRATCH
     - read and write
     - 32 bits, reset to 0 by ``rst_n``
   * - 0x07
     - BLOCKS
     - read
     - count of blocks whose last beat has been transferred on ``bs_*`` since
       ``rst_n``, wrapping at 2^32
   * - 0x08
     - ROW_TAG_01
     - read
     - release 1.1: partition 0's row tag in [11:0] and its seen bit in
       [15], partition 1's row tag in [27:16] and its seen bit in [31]
   * - 0x09
     - ROW_TAG_23
     - read
     - release 1.1: partitions 2 and 3, as in ROW_TAG_01
   * - 0x0A
     - ROW_TAG_45
     - read
     - release 1.1: partitions 4 and 5
   * - 0x0B
     - ROW_TAG_67
     - read
     - release 1.1: partitions 6 and 7

Other addresses read 0 and ignore writes. An access is performed once. Two
accesses never overlap, because the handshake admits one at a time, so the
order of accesses to one address is the order of the requests.

A CONTROL write with bit 0 set is a start request. The request starts BIST in
all eight partitions when the idle bits of STATUS [7:0] all read 1 in the
cycle in which the write is performed, and in none of them otherwise. A
refused request sets STATUS bit 16 and an accepted one clears it. The bit
keeps its value until the next start request or ``rst_n``. A CONTROL write
with bit 0 clear has no effect on BIST or on bit 16.

An accepted start still meets each partition's own idle check (see BIST). A
partition that has become busy since its idle bit was sampled, for example by
a beat taken in the cycles around the request, ignores the start. Its
``bist_done`` stays 0 while the other partitions run the test, and bit 16
stays 0.

The cycle in which a write is performed lies some ``clk`` cycles after
``reg_req`` rises, behind the handshake's synchronizers, and is not visible
at the ports. A start request whose write can meet the end of traffic
therefore has a free outcome. With no beat offered on any input link and no
``rst_n`` from the request until the outcome is read, exactly one of these
holds:

.. list-table:: Outcome of a start request at the end of traffic
   :header-rows: 1

   * - Outcome
     - What the host sees
   * - refused
     - STATUS bit 16 reads 1, every ``bist_done`` stays 0, and the traffic
       held in the partitions is coded and sent as if no request had been
       made
   * - accepted
     - STATUS bit 16 reads 0, all eight partitions run the test to
       ``bist_done`` 1, and BIST_FAIL_LOW and BIST_FAIL_HIGH read 0 on
       fault-free macros

Any mixture is a fault, for example bit 16 set while a ``bist_done`` rises,
or bit 16 clear with fewer than eight partitions done. A host that needs one
outcome fixes the state across the write. It keeps a partition busy, for
example by holding back the last word of a row, to have the start refused,
and it waits for STATUS to show all eight idle with no traffic outstanding
to have it accepted.

Row tag registers
~~~~~~~~~~~~~~~~~

Release 1.1 adds four read-only registers that show how far the wavefront
has got. The relay of partition p (between partition p and partition
(p+1) mod 8) takes every snapshot word that partition p sends. For each
partition the top keeps the row tag of the last word that its relay took
since ``rst_n`` (the word's ``snap_out_row``), and a seen bit that is 1 once
the relay has taken any word. Before the first word the field reads tag 0
and seen 0. Bits [14:12] and [30:28] read 0, and writes are ignored.

The row tag is the row number within the picture, so it is not a count: it
falls to a small number when a new picture starts (an 8K picture has 68
rows, and row 68 of the stream is row 0 of the next picture on the same
partition), and it repeats when every picture sends the same rows. All 38
words of a move carry the same tag, so a field changes only when a move
starts.

The register takes the word two ``clk`` cycles after the word leaves the
partition's snapshot port (one cycle in the relay and one in the register).
Neither that cycle nor the cycle of an access is visible at the cluster's
ports, so the outcome of a read is fixed by events that are visible:

* A read acknowledged before syntax link p has accepted the CTU_END word of
  CTU 1 of a send row r does not return the tag of that move (where it
  differs from the tag before it).
* A read requested after a block of row r + 1 has left on ``bs_*`` returns
  the tag of row r or of a later send row of partition p, because the sync
  row r + 1 codes nothing before it has loaded that snapshot. The same holds
  for a read requested after STATUS has shown partition p idle following
  that CTU_END word.
* Between these events a read returns the value from before or after the
  move's first word, and nothing else.

Inside the core the outcome is exact: a read performed in the same ``clk``
cycle as an update returns the value from before the update. A read never
returns a torn value. Each partition's tag and seen bit are written in one
cycle, and the read takes all 32 bits in one cycle, so the two fields of a
word come from the same cycle and no field mixes two words. The two fields
of a word follow the rules above each for its own partition.

``rst_n`` clears all four registers (tag 0, seen 0) in the same cycle as it
clears the relays, one cycle before the partitions. The reset reaches the
core three ``clk`` cycles after the pin falls, and the relays go on taking
words in those cycles. A read whose handshake overlaps the fall of ``rst_n``
therefore returns either the values from before the reset, which may include
words taken after the pin fell, or tag 0 and seen 0. ``reg_rst_n`` does not
change the registers. An access in the first cycle after either reset reads
the current values.

Resets
------

``rst_n`` alone resets the core: the partitions, the relay, the merger, the
BIST control and every register. Counting the rising edges of ``clk`` from
the first at which the pin ``rst_n`` reads 0, ``bs_valid`` reads 0 from the
cycle after the third edge, and the partitions' ``ready`` and ``valid`` pins
from the cycle after the fourth, because a partition's ``rst_n`` follows the
cluster's pin after three ``clk`` cycles. They stay 0 while ``rst_n`` reads 0,
and no beat is transferred at the first five rising edges of ``clk`` at which
``rst_n`` reads 1.

STATUS [7:0] reads 0 during the core reset and in the first cycles after it,
and follows each partition's ``sts_idle`` from the seventh rising edge at
which ``rst_n`` reads 1. STATUS [16:8] reads 0 after the reset. An access on
the register port that is waiting for the core is not acknowledged during the
core reset. It is performed after the reset ends, then acknowledged, so a
CONTROL write that waited so is refused. A start request whose handshake
overlaps the fall of ``rst_n`` is either refused or ended by the reset, which
leaves STATUS bit 16 and every ``bist_done`` at 0. A start request raised
after ``rst_n`` rises is performed after the idle bits follow the partitions,
and with no traffic offered it starts all eight.

``reg_rst_n`` alone resets the register port's handshake on both sides of the
crossing, without creating a request. An access in progress is cancelled: a
write may or may not have been performed, and no acknowledge is given. Coding
traffic goes on unchanged.

During ``reg_rst_n``, ``reg_ack`` reads 0 from the fifth ``reg_clk`` edge
after the reset pin falls. ``rst_n`` does not change ``reg_ack``: an access is
acknowledged once, and ``reg_ack`` stays 1 until ``reg_req`` falls, whatever
``rst_n`` does.
