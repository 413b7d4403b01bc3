module partition_smoke_tb #(
  parameter bit FAULT_RUN = 1'b0,
  parameter logic [4:0] EXPECT_FAIL = 5'd0
);

  localparam int TIMEOUT = 200000;
  localparam logic [5:0] QP = 6'd30;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        syn_valid = 1'b0;
  logic        syn_ready;
  logic [63:0] syn_data = 64'd0;
  logic        rate_req_valid = 1'b0;
  logic        rate_req_ready;
  logic [63:0] rate_req_data = 64'd0;
  logic        rate_rsp_valid;
  logic        rate_rsp_ready = 1'b0;
  logic [55:0] rate_rsp_data;
  logic        sub_valid;
  logic        sub_ready = 1'b0;
  logic        sub_hold = 1'b0;
  logic [31:0] sub_data;
  logic        sub_head;
  logic        sub_last;
  logic        snap_out_valid;
  logic [27:0] snap_out_data;
  logic [11:0] snap_out_row;
  logic        snap_out_credit;
  logic        snap_in_valid;
  logic [27:0] snap_in_data;
  logic [11:0] snap_in_row;
  logic        snap_in_credit;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [4:0]  bist_fail;
  logic [7:0]  scan_out;
  logic        sts_idle;
  logic [2:0]  sts_error;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $display("FAIL timeout at cycle %0d", cycle);
      $fatal(1, "timeout");
    end
  end

  cabac_partition #(
    .LANES (4)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .syn_valid       (syn_valid),
    .syn_ready       (syn_ready),
    .syn_data        (syn_data),
    .rate_req_valid  (rate_req_valid),
    .rate_req_ready  (rate_req_ready),
    .rate_req_data   (rate_req_data),
    .rate_rsp_valid  (rate_rsp_valid),
    .rate_rsp_ready  (rate_rsp_ready),
    .rate_rsp_data   (rate_rsp_data),
    .sub_valid       (sub_valid),
    .sub_ready       (sub_ready),
    .sub_data        (sub_data),
    .sub_head        (sub_head),
    .sub_last        (sub_last),
    .snap_out_valid  (snap_out_valid),
    .snap_out_data   (snap_out_data),
    .snap_out_row    (snap_out_row),
    .snap_out_credit (snap_out_credit),
    .snap_in_valid   (snap_in_valid),
    .snap_in_data    (snap_in_data),
    .snap_in_row     (snap_in_row),
    .snap_in_credit  (snap_in_credit),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .sts_idle        (sts_idle),
    .sts_error       (sts_error)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // the snapshot ring closed on itself: one relay register each way
  logic        relay_valid = 1'b0;
  logic [27:0] relay_data = 28'd0;
  logic [11:0] relay_row = 12'd0;
  logic        relay_credit = 1'b0;

  always @(posedge clk) begin
    relay_valid <= snap_out_valid;
    relay_data <= snap_out_data;
    relay_row <= snap_out_row;
    relay_credit <= snap_in_credit;
  end

  assign snap_in_valid = relay_valid;
  assign snap_in_data = relay_data;
  assign snap_in_row = relay_row;
  assign snap_out_credit = relay_credit;

  // snapshot moves: 38 words on consecutive cycles, one row tag
  int snap_words = 0;
  int snap_moves = 0;
  int credit_pulses = 0;
  logic [11:0] snap_tag;

  // the bench samples and drives at the falling edge, clear of the DUT's flops
  always @(negedge clk) begin
    if (snap_in_credit) begin
      credit_pulses++;
    end
    if (snap_out_valid) begin
      if (snap_words == 0) begin
        snap_tag = snap_out_row;
      end
      else begin
        check(snap_out_row == snap_tag, "snapshot row changes within a move");
      end
      snap_words++;
    end
    else if (snap_words != 0) begin
      check(snap_words == 38, $sformatf("snapshot move of %0d words", snap_words));
      snap_moves++;
      snap_words = 0;
    end
  end

  // a move from the first read of the outgoing macro to the last write of the incoming one
  int move_start = 0;
  int move_cycles = 0;

  always @(negedge clk) begin
    if (dut.shadow_take) begin
      check(!dut.u_shadow_ctrl.copy_open[!dut.current_copy] && !dut.copy_busy,
            "shadow copy retaken while a candidate reads it or a snapshot copy runs");
    end
    if (dut.u_snapshot_unit.sending && dut.u_snapshot_unit.send_index == 6'd0) begin
      move_start = cycle;
    end
    if (dut.u_snapshot_unit.snap_in_valid && dut.u_snapshot_unit.receive_index == 6'd37) begin
      move_cycles = cycle - move_start + 1;
      check(move_cycles <= 43, $sformatf("snapshot move took %0d cycles", move_cycles));
    end
  end

  // substream blocks: framing, byte count and entry point
  int          block_beat = 0;
  logic        block_last_flag;
  logic [11:0] block_row;
  int          block_bytes;
  logic [31:0] block_entry;
  int          block_data_beats = 0;
  int          stream_bytes = 0;
  int          stream_prevention = 0;
  int          zero_run = 0;
  int          substreams = 0;
  int          blocks = 0;
  logic [7:0]  last_byte;
  int          rows_done [$];
  logic [55:0] responses [$];
  logic [7:0]  stream_data [$];
  int          blocks_in_stream = 0;

  task automatic take_byte(input logic [7:0] value);
    if (zero_run >= 2 && value <= 8'd3) begin
      stream_prevention++;
      zero_run = (value == 8'd0) ? 1 : 0;
    end
    else if (value == 8'd0) begin
      zero_run++;
    end
    else begin
      zero_run = 0;
    end
    stream_bytes++;
    last_byte = value;
    stream_data.push_back(value);
  endtask

  always @(negedge clk) begin
    if (rst_n && !FAULT_RUN) begin
      sub_ready = !sub_hold && (($urandom % 4) != 0);
      rate_rsp_ready = ($urandom % 3) != 0;
    end
    if (rate_rsp_valid && rate_rsp_ready) begin
      if (rate_rsp_data[55:44] < 12'd16) begin
        responses.push_back(rate_rsp_data);
      end
      else begin
        take_random_result(rate_rsp_data);
      end
    end
    if (sub_valid && sub_ready) begin
      if (block_beat == 0) begin
        check(sub_head, "block does not start with a header beat");
        block_last_flag = sub_data[31];
        block_row = sub_data[30:19];
        block_bytes = int'(sub_data[18:8]);
        check(sub_data[7:0] == 8'd0, "header beat 0 low bits not 0");
        check(block_bytes >= 1 && block_bytes <= 1024, $sformatf("block of %0d bytes", block_bytes));
        block_beat = 1;
      end
      else if (block_beat == 1) begin
        check(sub_head, "second header beat missing");
        block_entry = sub_data;
        if (!block_last_flag) begin
          check(sub_data == 32'd0, "entry point on a block that is not last");
        end
        block_beat = 2;
        block_data_beats = 0;
      end
      else begin
        int valid_bytes;
        check(!sub_head, "header flag on a data beat");
        valid_bytes = block_bytes - 4 * block_data_beats;
        if (valid_bytes > 4) begin
          valid_bytes = 4;
        end
        for (int k = 0; k < 4; k++) begin
          if (k < valid_bytes) begin
            take_byte(sub_data[31 - 8 * k -: 8]);
          end
          else begin
            check(sub_data[31 - 8 * k -: 8] == 8'd0, "unused byte of the last beat not 0");
          end
        end
        block_data_beats++;
        check(sub_last == (4 * block_data_beats >= block_bytes), "sub_last on the wrong beat");
        if (sub_last) begin
          blocks++;
          blocks_in_stream++;
          block_beat = 0;
          if (block_last_flag) begin
            check(block_entry == 32'(stream_bytes + stream_prevention),
                  $sformatf("entry point %0d, expected %0d + %0d", block_entry, stream_bytes, stream_prevention));
            check(last_byte != 8'd0, "substream ends in a zero byte");
            $display("substream of row %0d: %0d bytes, %0d prevention bytes, %0d blocks",
                     block_row, stream_bytes, stream_prevention, blocks_in_stream);
            decode_substream(block_row);
            rows_done.push_back(int'(block_row));
            blocks_in_stream = 0;
            stream_data.delete();
            substreams++;
            stream_bytes = 0;
            stream_prevention = 0;
            zero_run = 0;
          end
        end
      end
    end
  end


  // arithmetic decoder of ITU-T H.265, clause 9.3.4.3, run over each finished
  // substream against the queue entries that the coder took
  logic [63:0] entries [$];
  logic [6:0]  decoder_state [cabac_pkg::NUM_CTX];
  logic [6:0]  saved_state [cabac_pkg::NUM_CTX];
  int          decoder_range;
  int          decoder_offset;
  int          bit_position;
  int          decoded_bins = 0;

  always @(negedge clk) begin
    if (dut.entry_valid && dut.entry_ready) begin
      entries.push_back(dut.entry_data);
    end
  end

  function automatic int read_bit();
    int index;
    index = bit_position / 8;
    read_bit = (index < stream_data.size()) ? int'(stream_data[index][7 - bit_position % 8]) : 0;
    bit_position++;
  endfunction

  function automatic bit decode_regular(input logic [7:0] ctx);
    logic [5:0] state;
    logic       mps;
    int         lps;
    state = decoder_state[ctx][6:1];
    mps = decoder_state[ctx][0];
    lps = int'(cabac_pkg::range_lps(state, 2'((decoder_range >> 6) & 3)));
    decoder_range = decoder_range - lps;
    if (decoder_offset >= decoder_range) begin
      decode_regular = !mps;
      decoder_offset = decoder_offset - decoder_range;
      decoder_range = lps;
      if (state == 6'd0) begin
        mps = !mps;
      end
      state = cabac_pkg::next_state_lps(state);
    end
    else begin
      decode_regular = mps;
      state = cabac_pkg::next_state_mps(state);
    end
    decoder_state[ctx] = {state, mps};
    while (decoder_range < 256) begin
      decoder_range = decoder_range << 1;
      decoder_offset = (decoder_offset << 1) | read_bit();
    end
  endfunction

  function automatic bit decode_bypass();
    decoder_offset = (decoder_offset << 1) | read_bit();
    decode_bypass = decoder_offset >= decoder_range;
    if (decode_bypass) begin
      decoder_offset = decoder_offset - decoder_range;
    end
  endfunction

  function automatic bit decode_terminate();
    decoder_range = decoder_range - 2;
    decode_terminate = decoder_offset >= decoder_range;
    if (!decode_terminate) begin
      while (decoder_range < 256) begin
        decoder_range = decoder_range << 1;
        decoder_offset = (decoder_offset << 1) | read_bit();
      end
    end
  endfunction

  task automatic decode_substream(input logic [11:0] row);
    logic [63:0] entry;
    bit          ended;
    int          mismatches;
    mismatches = 0;
    ended = 0;
    check(entries.size() != 0 && entries[0][63:59] == 5'b10000, "substream without a row start entry");
    while (entries.size() != 0 && !ended) begin
      entry = entries.pop_front();
      case (entry[63:62])
        2'd0: begin
          if (entry[61]) begin
            mismatches += int'(decode_regular(entry[60:53]) != entry[52]);
            decoded_bins++;
          end
          for (int k = 0; k < int'(entry[51:49]); k++) begin
            mismatches += int'(decode_bypass() != entry[48 - k]);
            decoded_bins++;
          end
        end
        2'd1: begin
          mismatches += int'(decode_terminate() != entry[61]);
          decoded_bins++;
          ended = entry[60];
        end
        default: begin
          if (entry[61:59] == 3'd0) begin
            check(entry[48:37] == row, "row start entry of another row");
            for (int ctx = 0; ctx < cabac_pkg::NUM_CTX; ctx++) begin
              decoder_state[ctx] = entry[50] ? cabac_pkg::init_state(cabac_pkg::init_value(entry[52:51], 8'(ctx)), entry[58:53])
                                             : saved_state[ctx];
            end
            decoder_range = 510;
            bit_position = 0;
            decoder_offset = 0;
            for (int k = 0; k < 9; k++) begin
              decoder_offset = (decoder_offset << 1) | read_bit();
            end
          end
          else if (entry[61:59] == 3'd2) begin
            saved_state = decoder_state;
          end
        end
      endcase
    end
    check(ended, "substream ends before its last terminate bin");
    check(mismatches == 0, $sformatf("row %0d: %0d bins decode wrong", row, mismatches));
    check(bit_position <= 8 * stream_data.size(), "decoder ran past the substream");
  endtask

  // syntax words
  function automatic logic [63:0] row_start(input logic [11:0] row, input bit init, input bit sync, input bit send);
    row_start = {6'h00, QP, 2'd0, init, sync, send, row, 35'd0};
  endfunction

  function automatic logic [63:0] ctu_start(input logic [7:0] column, input bit left, input bit above);
    ctu_start = {6'h01, column, left, above, 48'd0};
  endfunction

  function automatic logic [63:0] ctu_end(input bit end_of_slice, input bit last_in_row);
    ctu_end = {6'h02, end_of_slice, last_in_row, 56'd0};
  endfunction

  function automatic logic [63:0] element(input logic [5:0] kind, input logic [57:0] fields);
    element = {kind, fields};
  endfunction

  // called at a falling edge; the beat moves at the next rising edge with ready
  task automatic send_syntax(input logic [63:0] word);
    syn_valid = 1'b1;
    syn_data = word;
    while (!syn_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    syn_valid = 1'b0;
  endtask

  task automatic send_request(input logic [63:0] beat);
    rate_req_valid = 1'b1;
    rate_req_data = beat;
    while (!rate_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    rate_req_valid = 1'b0;
  endtask

  // one 64x64 intra CU in four 32x32 TUs, the first with three levels
  task automatic send_ctu_body(input int column);
    send_syntax(element(6'h18, {49'd0, 2'd0, 3'd0, 3'd0, 1'b0}));
    send_syntax(element(6'h19, {49'd0, 2'd0, 3'd0, 3'd0, 1'b0}));
    send_syntax(element(6'h1D, 58'd1));
    send_syntax(element(6'h1E, 58'd1));
    send_syntax(element(6'h20, 58'd4));
    send_syntax(element(6'h2D, {54'd0, 3'd0, 1'b0}));
    send_syntax(element(6'h2D, {54'd0, 3'd0, 1'b0}));
    for (int tu = 0; tu < 4; tu++) begin
      send_syntax(element(6'h2B, {54'd0, 3'd5, 1'b0}));
      send_syntax(element(6'h2C, {54'd0, 3'd1, tu == 0 || column == 1}));
      if (tu == 0 || column == 1) begin
        // last coefficient at column 1, row 0: scan position 2 of subblock 0
        send_syntax(element(6'h31, {41'd0, 2'd0, 2'd0, 3'd5, 5'd0, 5'd1}));
        send_syntax(element(6'h32, {24'd0, 1'b1, 1'b1, 4'd2, 16'h0005, 3'd0, 3'd0, 6'd0}));
        send_syntax(element(6'h33, {5'd0, 2'd2, 17'd0, 1'b1, 16'd2, 1'b0, 16'(column + 1)}));
      end
    end
  endtask

  // bypass bins, mostly 0, so that the substream holds runs of zero bytes
  task automatic send_bypass_run(input int count);
    for (int k = 0; k < count; k++) begin
      send_syntax(element(6'h2A, 58'((k % 37) == 36)));
    end
  endtask

  task automatic send_row(input logic [11:0] row, input int ctus, input bit init, input bit sync,
                          input bit send, input bit end_of_slice);
    send_syntax(row_start(row, init, sync, send));
    for (int column = 0; column < ctus; column++) begin
      send_syntax(ctu_start(8'(column), column != 0, sync));
      send_ctu_body(column);
      send_syntax(ctu_end(end_of_slice && (column == ctus - 1), column == ctus - 1));
    end
  endtask

  function automatic logic [11:0] regular_cost(input logic [7:0] ctx, input bit value);
    logic [6:0] state;
    state = cabac_pkg::init_state(cabac_pkg::init_value(2'd0, ctx), QP);
    regular_cost = cabac_pkg::bin_cost(state[6:1], value == state[0]);
  endfunction

  // core reset in the middle of traffic
  task automatic reset_partition();
    rst_n = 1'b0;
    syn_valid = 1'b0;
    rate_req_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(!syn_ready && !rate_req_ready, "a link is ready during reset");
    check(!sub_valid && !rate_rsp_valid && !snap_out_valid && !snap_in_credit, "an output is valid during reset");
    repeat (3) @(negedge clk);
    entries.delete();
    stream_data.delete();
    block_beat = 0;
    blocks_in_stream = 0;
    stream_bytes = 0;
    stream_prevention = 0;
    zero_run = 0;
    rst_n = 1'b1;
    check(!syn_ready, "syn_ready in the first cycle after a reset");
    @(negedge clk);
    check(sts_error == 3'd0 && !bist_done, "status not cleared by reset");
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!sts_idle && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(sts_idle, "partition does not return to idle");
  endtask

  // pricing against the shadow taken at CTU 0, before CTU 0 codes a bin
  task automatic pricing();
    logic [23:0] expect_five;
    logic [23:0] expect_six;
    logic [55:0] first;
    logic [55:0] second;
    int waited;

    expect_five = 24'(regular_cost(8'd2, 1'b0)) + 24'd256 + 24'd0 + 24'(regular_cost(8'd79, 1'b1)) + 24'd0 + 24'd1792;
    expect_six = 24'd1024;
    send_request({12'd5, 1'b0, 3'd4, 12'd0, 9'd79 << 1 | 9'd1, 9'd254 << 1, 9'd255 << 1 | 9'd1, 9'd2 << 1});
    send_request({12'd6, 1'b1, 3'd4, 12'd0, 9'd255 << 1, 9'd255 << 1 | 9'd1, 9'd255 << 1, 9'd255 << 1 | 9'd1});
    send_request({12'd5, 1'b1, 3'd2, 12'd0, 9'd0, 9'd0, 9'd254 << 1 | 9'd1, 9'd200 << 1});
    waited = 0;
    while (responses.size() < 2 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    check(responses.size() == 2, "pricing results missing");
    if (responses.size() == 2) begin
      first = responses.pop_front();
      second = responses.pop_front();
      check(first[55:44] == 12'd6 && second[55:44] == 12'd5, "pricing results out of close order");
      check(first[43:32] == 12'd1 && second[43:32] == 12'd1, "pricing shadow sequence is not 1");
      check(first[31:24] == 8'd0 && second[31:24] == 8'd0, "pricing shadow column is not 0");
      check(first[23:0] == expect_six, $sformatf("bypass candidate costs %0d", first[23:0]));
      check(second[23:0] == expect_five, $sformatf("mixed candidate costs %0d, expected %0d", second[23:0], expect_five));
    end
  endtask

  // candidates of bypass and terminate bins, whose cost needs no context state,
  // sent while the rows code, so that retakes meet open candidates
  int          expected_cost [int];
  int          random_results = 0;
  logic [11:0] last_sequence = 12'd0;

  task automatic take_random_result(input logic [55:0] result);
    int tag;
    tag = int'(result[55:44]);
    if (!expected_cost.exists(tag)) begin
      check(0, $sformatf("result for unknown candidate %0d", tag));
    end
    else begin
      check(int'(result[23:0]) == expected_cost[tag],
            $sformatf("candidate %0d costs %0d, expected %0d", tag, result[23:0], expected_cost[tag]));
      expected_cost.delete(tag);
    end
    check(result[43:32] >= last_sequence, "shadow sequence goes back in close order");
    last_sequence = result[43:32];
    random_results++;
  endtask

  task automatic random_pricing(input int candidates);
    logic [63:0] beat;
    int beats;
    int bin_total;
    int cost;
    for (int candidate = 0; candidate < candidates; candidate++) begin
      beats = 1 + ($urandom % 3);
      cost = 0;
      for (int b = 0; b < beats; b++) begin
        bin_total = 1 + ($urandom % 4);
        beat = 64'd0;
        beat[63:52] = 12'(16 + candidate);
        beat[51] = b == beats - 1;
        beat[50:48] = 3'(bin_total);
        for (int k = 0; k < bin_total; k++) begin
          beat[9 * k] = 1'($urandom % 2);
          if ($urandom % 3 == 0) begin
            beat[9 * k + 1 +: 8] = 8'd254;
            cost += beat[9 * k] ? 1792 : 0;
          end
          else begin
            beat[9 * k + 1 +: 8] = 8'd255;
            cost += 256;
          end
        end
        expected_cost[16 + candidate] = cost;
        send_request(beat);
        if (candidate == 20 && b == 0) begin
          // a memory test start in mid-traffic is refused
          bist_start = 1'b1;
          @(negedge clk);
          bist_start = 1'b0;
          repeat (10) @(negedge clk);
          check(!dut.bist_mode && !dut.bist_frozen, "memory test start accepted in mid-traffic");
        end
        repeat ($urandom % 4) @(negedge clk);
      end
    end
  endtask

  // march C- over every macro, with the links held shut
  task automatic memory_test();
    int waited;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    waited = 0;
    while (!bist_done && waited < 20000) begin
      @(negedge clk);
      waited++;
      if (waited > 8) begin
        check(!syn_ready && !rate_req_ready && !snap_in_credit, "a link is open during the memory test");
      end
    end
    check(bist_done, "memory test does not finish");
    check(bist_fail == EXPECT_FAIL, $sformatf("memory test fail bits %b, expected %b", bist_fail, EXPECT_FAIL));
    $display("memory test done after %0d cycles, fail %b", waited, bist_fail);
    repeat (20) @(negedge clk);
    check(bist_done && bist_fail == EXPECT_FAIL, "memory test result not held");
  endtask

  int wait_count;

  initial begin
    // a start during reset and in the first cycle after it is ignored
    repeat (4) @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    bist_start = 1'b1;
    check(!syn_ready && !rate_req_ready, "a link is ready in the first cycle after reset");
    @(negedge clk);
    bist_start = 1'b0;
    check(!syn_ready && !rate_req_ready, "a link is ready in the second cycle after reset");
    @(negedge clk);
    check(syn_ready && rate_req_ready, "a link is not ready in the third cycle after reset");
    repeat (8) @(negedge clk);
    check(!bist_done && syn_ready, "memory test started from a pulse at reset");
    wait_idle(100);

    if (!FAULT_RUN) begin
      // row 0: initialized, snapshot after CTU 1; pricing after the first retake
      send_syntax(row_start(12'd0, 1'b1, 1'b0, 1'b1));
      send_syntax(ctu_start(8'd0, 1'b0, 1'b0));
      repeat (200) @(negedge clk);
      pricing();
      fork
        random_pricing(150);
      join_none
      send_ctu_body(0);
      send_syntax(ctu_end(1'b0, 1'b0));
      for (int column = 1; column < 3; column++) begin
        send_syntax(ctu_start(8'(column), 1'b1, 1'b0));
        send_ctu_body(column);
        send_syntax(ctu_end(1'b0, column == 2));
      end

      // row 1 loads the snapshot of row 0 and ends the slice
      send_row(12'd1, 2, 1'b0, 1'b1, 1'b0, 1'b1);
      wait fork;
      wait_idle(20000);
      check(random_results == 150 && expected_cost.size() == 0,
            $sformatf("%0d of 150 random candidates priced", random_results));
      check(substreams == 2, $sformatf("%0d substreams, expected 2", substreams));
      check(rows_done.size() == 2 && rows_done[0] == 0 && rows_done[1] == 1, "substream rows");
      check(snap_moves == 1, $sformatf("%0d snapshot moves, expected 1", snap_moves));
      $display("snapshot move of %0d cycles", move_cycles);
      check(credit_pulses == 1, $sformatf("%0d credit pulses, expected 1", credit_pulses));
      check(sts_error == 3'b100, $sformatf("sts_error %b, expected 100", sts_error));
      check(decoded_bins > 100, $sformatf("only %0d bins decoded", decoded_bins));

      // row 2: a long substream with the block link held shut until syn_ready drops
      sub_hold = 1'b1;
      fork
        begin
          int low_cycles;
          low_cycles = 0;
          while (low_cycles < 50) begin
            @(negedge clk);
            low_cycles = syn_ready ? 0 : low_cycles + 1;
          end
          check(dut.byte_valid && !dut.byte_ready, "coder not held by a full substream buffer");
          sub_hold = 1'b0;
        end
      join_none
      send_syntax(row_start(12'd2, 1'b1, 1'b0, 1'b1));
      send_syntax(ctu_start(8'd0, 1'b0, 1'b0));
      send_ctu_body(0);
      send_bypass_run(24000);
      check(!sub_hold, "syn_ready never dropped");
      send_syntax(ctu_end(1'b0, 1'b0));
      send_syntax(ctu_start(8'd1, 1'b1, 1'b0));
      send_ctu_body(1);
      send_syntax(ctu_end(1'b0, 1'b1));

      // the row 2 snapshot stays in the incoming macro, so the partition is not idle
      wait_count = 0;
      while ((rows_done.size() < 3 || snap_moves < 2) && wait_count < 40000) begin
        @(negedge clk);
        wait_count++;
      end
      check(rows_done.size() == 3 && rows_done[2] == 2, "row 2 substream missing");
      check(snap_moves == 2, "row 2 snapshot not sent");
      check(blocks == 5, $sformatf("%0d blocks for three rows, expected 5", blocks));
      $display("%0d bins decoded", decoded_bins);

      // row 4 expects the snapshot of row 3 and drops that of row 2
      send_syntax(row_start(12'd4, 1'b0, 1'b1, 1'b0));
      send_syntax(ctu_start(8'd0, 1'b0, 1'b1));
      repeat (200) @(negedge clk);
      check(sts_error == 3'b101, $sformatf("sts_error %b after a wrong snapshot, expected 101", sts_error));
      check(credit_pulses == 2, $sformatf("%0d credit pulses, expected 2", credit_pulses));
      check(!sts_idle, "idle while row 4 waits for its snapshot");

      // row 4 never gets its snapshot: only a reset clears it
      reset_partition();
      wait_idle(100);
      send_row(12'd8, 1, 1'b1, 1'b0, 1'b0, 1'b1);
      wait_idle(20000);
      check(rows_done.size() == 4 && rows_done[3] == 8, "no substream after a reset in mid-traffic");
    end

    memory_test();
    check(scan_out == 8'd0, "scan_out not 0");

    $display("finished after %0d cycles", cycle);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "partition smoke test failed");
    end
    $finish;
  end

endmodule
