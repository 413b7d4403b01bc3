Microarchitecture
=================

This chapter gives the partition's units and the signals between them. The
unit names are the RTL module names. ``LANES`` is the rate estimator's lane
count (4 unless the plan says otherwise).

Shared definitions
------------------

``rtl/common/cabac_pkg.sv`` holds the constants that the RTL and the
reference model share:

.. list-table::
   :header-rows: 1

   * - Name
     - Content
   * - ``NUM_CTX``
     - 151
   * - ``CTX_*``
     - first context index of each syntax element (``CTX_SAO_MERGE`` = 0 to
       ``CTX_GREATER2`` = 145), as in the interface chapter
   * - ``init_value(init_type, ctx)``
     - the 8-bit initValue of the HEVC standard, clause 9.3.2.2, tables 9-5
       to 9-37, for initialization type 0 to 2
   * - ``init_state(init_value, qp)``
     - the 7-bit context state {pStateIdx, valMps} of clause 9.3.2.2
   * - ``range_lps(p_state, q)``
     - rangeTabLps, table 9-46 (8 bits)
   * - ``next_state_lps(p_state)``
     - transIdxLps, table 9-47
   * - ``next_state_mps(p_state)``
     - transIdxMps: min(p_state + 1, 62)
   * - ``bin_cost(p_state, is_mps)``
     - the pricing cost of the interface chapter, in 1/256 bit (12 bits)

The functions are constant lookups written as ``case`` statements, so that
synthesis turns each into a table.

Queue entry
-----------

The binarizer writes one 64-bit entry per cycle into the bin queue, and the
coder reads one per cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - type: 0 bins, 1 terminate, 2 marker
   * - bins: [61]
     - a regular bin is present
   * - bins: [60:53]
     - its context index
   * - bins: [52]
     - its value
   * - bins: [51:49]
     - bypass bins that follow it, 0 to 4
   * - bins: [48:45]
     - their values, the first coded in bit 48
   * - terminate: [61]
     - the bin's value
   * - terminate: [60]
     - flush after it and end the substream (only with value 1)
   * - marker: [61:59]
     - 0 row start, 1 CTU start, 2 snapshot
   * - row start: [58:53], [52:51], [50], [49], [48:37]
     - slice QP, initialization type, init, sync, row number
   * - CTU start: [58:51]
     - CTU column
   * - snapshot: [58:47]
     - row number (the snapshot's tag)

Units
-----

``syn_ingress`` and ``rate_ingress`` are instances of ``link_in_reg``: a
registered input link with a two-entry skid buffer, so that ``ready`` can
leave from a register. ``link_out_reg`` is the output link register whose load
enable is ``!valid || ready`` with ``ready`` straight from the port.

``binarizer`` takes syntax words (``in_valid``, ``in_ready``, ``in_data``)
and writes queue entries (``q_valid``, ``q_ready``, ``q_data``). It holds the
neighbour maps and the TU, subblock, ``ctxSet``, ``greater1Ctx`` and
``cRiceParam`` state. It counts CTUs in the row to place the snapshot marker
after CTU_END of CTU 1 of a send row. ``busy`` is 1 while it holds any word.

``bin_queue`` is a 128-entry FIFO on the ``fakeregfile_128x64`` macro
behind ``mem_queue_128x64``. The macro's read takes one cycle, so a two-entry
output register keeps the coder fed at one entry per cycle.

``ctx_array`` holds the 151 live states and two shadow copies in flops,
each copy behind a clock gate of its own.

.. list-table:: ``ctx_array`` ports
   :header-rows: 1

   * - Signal
     - Function
   * - ``rd_idx``, ``rd_state``
     - coder's read of the live array (combinational, in stage A1)
   * - ``wr_en``, ``wr_idx``, ``wr_state``
     - coder's write at the end of stage A2
   * - ``init_start``, ``init_qp``, ``init_type``, ``init_busy``
     - initialization of all live states from the tables, 16 per cycle
   * - ``load_en``, ``load_word_idx``, ``load_word``
     - writes four live states from a snapshot word
   * - ``shadow_take``, ``current_copy``
     - copies every live state into the copy that is not current, in one
       cycle
   * - ``lane_rd_idx[LANES]``, ``lane_rd_copy[LANES]``,
       ``lane_rd_state[LANES]``
     - estimator reads of the copy named by each lane, two-cycle pipelined
   * - ``snap_rd_word_idx``, ``snap_rd_word``
     - snapshot unit's read of a word of the current copy, registered (one
       cycle)

``arith_coder`` reads queue entries (``q_valid``, ``q_ready``, ``q_data``)
and codes them in four stages. A1 reads the context state, with a bypass from
A2 when A2 holds the same context, and looks up the LPS range and
renormalization shift of both possible next states. A2 updates range and
state, the one-cycle loop. A3 updates low with the regular bin and the bypass
run. A4 resolves carries and emits bytes. The coder acts on markers:

- row start: waits until the coder is empty, resets range, low and the
  outstanding-bit count, then starts initialization (init) or asks the
  snapshot unit to load the incoming snapshot (sync, ``load_req`` with the
  expected tag, waiting for ``load_done``), and passes a substream start to the
  packer;
- CTU start: asks for a shadow retake (``take_req``) and waits for
  ``take_ack``, so the next bin is not coded before the shadow holds the
  CTU's starting states;
- snapshot: the same retake, and then ``send_req`` to the snapshot unit.

Its byte output to the packer is ``out_valid``, ``out_count`` (0 to 2 bytes
this cycle), ``out_bytes`` (the first byte in [15:8]), ``out_start`` (a
substream starts, with ``out_row``) and ``out_end`` (the substream ends after
these bytes, which hold the flush and alignment bits).

``shadow_ctrl`` keeps the current-copy bit and, for each copy, the sequence
number and CTU column that it was loaded with. It grants ``take_req`` with
``take_ack`` and pulses ``shadow_take`` once the rate estimator shows that
nothing reads the copy that is not current (``copy_open``) and the snapshot
unit is not copying (``copy_busy``). The grant then flips the current copy.
Every beat accepted at ``rate_req_*`` is tagged with the current copy at the
port, before the ingress register, and the candidate's later beats take the
copy of its first. ``copy_open`` marks a copy while a beat in the ingress, an
open candidate, a buffered beat or a bin in a lane's first stage reads it.
The estimator records the lane of each candidate as its last beat is
accepted and returns results in that order.

``rate_estimator`` has ``LANES`` instances of ``rate_lane``. Each lane reads
one state a cycle through its ``lane_rd_idx`` port and adds the bin's cost.

``byte_packer`` packs bytes into 32-bit words, counts emulation-prevention
bytes, and writes the substream buffer. ``sub_buffer`` holds the two halves
(``mem_sub_256x32`` each) and sends full halves, and the last partial one, as
blocks over ``sub_*``. The packer stalls the coder (``out_ready``) while both
halves are full.

``snapshot_unit`` copies the shadow into the outgoing macro on
``send_req`` (``copy_busy`` while it does), sends it when it holds a credit,
receives the next snapshot into the incoming macro, and on ``load_req``
checks the tag and writes the words into the live array.

The partition registers ``rst_n`` twice. ``local_rst_n`` resets the units,
and ``port_rst_n``, which has no other load, gates the ``ready`` and
``valid`` outputs of every port and ``snap_in_credit``, so that they read 0
in the cycle in which the units enter reset. ``open_rows`` counts the rows
between a ROW_START leaving the syntax ingress and the last block of its
substream leaving the substream buffer, and ``sts_idle`` needs it at 0.

``partition_bist`` runs march C- over the five macros through their wrappers'
test ports, one macro after another.

Memory wrappers
---------------

Each wrapper (``mem_snap_64x28``, ``mem_queue_128x64``,
``mem_sub_256x32``) has a functional port and a test port, selected by
``bist_mode``. The test port is the BIST collar: address, write enable, write
data, read data. The wrappers hold the only instances of the macros.

``clock_gate`` wraps the kit's ``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``,
``SE``, ``GCLK``), with ``scan_en`` on ``SE``. ``sync_2ff`` is the only
synchronizer, two flops in series, used only in the cluster's register port.

Unit ports
----------

Widths in brackets; every unit also has ``clk`` and ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Ports
   * - ``binarizer``
     - in: ``in_valid``, ``in_data`` [64], ``q_ready``; out: ``in_ready``,
       ``q_valid``, ``q_data`` [64], ``busy``, ``bad_word`` (one-cycle pulse
       for a word of unknown kind)
   * - ``ctx_array`` (parameter ``LANES``)
     - in: ``scan_en``, ``rd_idx`` [8], ``wr_en``, ``wr_idx`` [8],
       ``wr_state`` [7], ``init_start``, ``init_qp`` [6], ``init_type`` [2],
       ``load_en``, ``load_word_idx`` [6], ``load_word`` [28],
       ``shadow_take``, ``current_copy``, ``lane_rd_idx`` [8*LANES],
       ``lane_rd_copy`` [LANES], ``snap_rd_word_idx`` [6];
       out: ``rd_state`` [7], ``init_busy``, ``lane_rd_state`` [7*LANES],
       ``snap_rd_word`` [28]
   * - ``arith_coder``
     - in: ``q_valid``, ``q_data`` [64], ``ctx_rd_state`` [7],
       ``init_busy``, ``load_done``, ``take_ack``, ``out_ready``; out:
       ``q_ready``, ``ctx_rd_idx`` [8], ``ctx_wr_en``, ``ctx_wr_idx`` [8],
       ``ctx_wr_state`` [7], ``init_start``, ``init_qp`` [6], ``init_type``
       [2], ``load_req``, ``load_tag`` [12], ``take_req``, ``take_ctu`` [8],
       ``send_req``, ``send_row`` [12], ``out_valid``, ``out_count`` [2],
       ``out_bytes`` [16], ``out_start``, ``out_row`` [12], ``out_end``,
       ``busy``
   * - ``shadow_ctrl``
     - in: ``take_req``, ``take_ctu`` [8], ``copy_open`` [2],
       ``copy_busy``; out: ``take_ack``, ``shadow_take``, ``current_copy``,
       ``copy_seq`` [24], ``copy_ctu`` [16]

Handshakes between units. ``take_req`` and ``load_req`` are levels held until
``take_ack`` or ``load_done`` pulses for one cycle. ``send_req`` is a
one-cycle pulse, given only after the retake that it follows. ``init_start``
is a one-cycle pulse, and ``init_busy`` rises in the next cycle. The coder
codes no bin of a row while ``init_busy`` is 1 or ``load_done`` has not come.
``out_valid`` with ``out_count`` 0 carries only ``out_start`` or ``out_end``.
An ``out_*`` beat is taken when ``out_valid`` and ``out_ready`` are both 1.
``shadow_take`` copies the live states as they are at the end of that cycle,
which are those that the CTU starts with, because the coder holds its next bin
until ``take_ack``.
