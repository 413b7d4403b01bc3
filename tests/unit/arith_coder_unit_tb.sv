module arith_coder_unit_tb;
  import cabac_pkg::*;
  import cabac_model_pkg::cabac_row_model;

  localparam int LANES = 4;
  localparam int NUM_WORDS = 38;
  localparam int STATE_BITS = 7 * NUM_CTX;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // coder and context array
  logic               q_valid;
  logic               q_ready;
  logic [63:0]        q_data;
  logic [7:0]         ctx_rd_idx;
  logic [6:0]         ctx_rd_state;
  logic               ctx_wr_en;
  logic [7:0]         ctx_wr_idx;
  logic [6:0]         ctx_wr_state;
  logic               init_start;
  logic [5:0]         init_qp;
  logic [1:0]         init_type;
  logic               init_busy;
  logic               load_req;
  logic [11:0]        load_tag;
  logic               load_done;
  logic               load_en;
  logic [5:0]         load_word_idx;
  logic [27:0]        load_word;
  logic               take_req;
  logic [7:0]         take_ctu;
  logic               take_ack;
  logic               shadow_take;
  logic               current_copy;
  logic               send_req;
  logic [11:0]        send_row;
  logic               out_valid;
  logic               out_ready;
  logic [1:0]         out_count;
  logic [15:0]        out_bytes;
  logic               out_start;
  logic [11:0]        out_row;
  logic               out_end;
  logic               busy;
  logic [8*LANES-1:0] lane_rd_idx;
  logic [7*LANES-1:0] lane_rd_state;
  logic [5:0]         snap_rd_word_idx;
  logic [27:0]        snap_rd_word;

  arith_coder u_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .q_valid      (q_valid),
    .q_ready      (q_ready),
    .q_data       (q_data),
    .ctx_rd_idx   (ctx_rd_idx),
    .ctx_rd_state (ctx_rd_state),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_idx   (ctx_wr_idx),
    .ctx_wr_state (ctx_wr_state),
    .init_start   (init_start),
    .init_qp      (init_qp),
    .init_type    (init_type),
    .init_busy    (init_busy),
    .load_req     (load_req),
    .load_tag     (load_tag),
    .load_done    (load_done),
    .take_req     (take_req),
    .take_ctu     (take_ctu),
    .take_ack     (take_ack),
    .send_req     (send_req),
    .send_row     (send_row),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_count    (out_count),
    .out_bytes    (out_bytes),
    .out_start    (out_start),
    .out_row      (out_row),
    .out_end      (out_end),
    .busy         (busy)
  );

  ctx_array #(.LANES(LANES)) u_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rd_idx           (ctx_rd_idx),
    .rd_state         (ctx_rd_state),
    .wr_en            (ctx_wr_en),
    .wr_idx           (ctx_wr_idx),
    .wr_state         (ctx_wr_state),
    .init_start       (init_start),
    .init_qp          (init_qp),
    .init_type        (init_type),
    .init_busy        (init_busy),
    .load_en          (load_en),
    .load_word_idx    (load_word_idx),
    .load_word        (load_word),
    .shadow_take      (shadow_take),
    .current_copy     (current_copy),
    .lane_rd_idx      (lane_rd_idx),
    .lane_rd_copy     ({LANES{current_copy}}),
    .lane_rd_state    (lane_rd_state),
    .snap_rd_word_idx (snap_rd_word_idx),
    .snap_rd_word     (snap_rd_word)
  );

  // reference encoder, ITU-T H.265, clause 9.3.4.3
  logic [6:0]  ref_ctx [NUM_CTX];
  int unsigned ref_low;
  int unsigned ref_range;
  int unsigned ref_outstanding;
  bit          ref_first;
  bit          ref_bits [$];

  task automatic write_bit(bit value);
    ref_bits.push_back(value);
  endtask

  task automatic put_bit(bit value);
    if (ref_first) begin
      ref_first = 1'b0;
    end
    else begin
      write_bit(value);
    end
    while (ref_outstanding > 0) begin
      write_bit(!value);
      ref_outstanding--;
    end
  endtask

  task automatic renorm();
    while (ref_range < 256) begin
      if (ref_low < 256) begin
        put_bit(1'b0);
      end
      else if (ref_low >= 512) begin
        ref_low -= 512;
        put_bit(1'b1);
      end
      else begin
        ref_low -= 256;
        ref_outstanding++;
      end
      ref_range = ref_range << 1;
      ref_low = ref_low << 1;
    end
  endtask

  task automatic encode_decision(int ctx, bit value);
    logic [5:0]  p_state;
    bit          mps;
    int unsigned lps;
    p_state = ref_ctx[ctx][6:1];
    mps = ref_ctx[ctx][0];
    lps = int'(range_lps(p_state, 2'((ref_range >> 6) & 3)));
    ref_range -= lps;
    if (value != mps) begin
      ref_low += ref_range;
      ref_range = lps;
      if (p_state == 6'd0) begin
        mps = !mps;
      end
      p_state = next_state_lps(p_state);
    end
    else begin
      p_state = next_state_mps(p_state);
    end
    ref_ctx[ctx] = {p_state, mps};
    renorm();
  endtask

  task automatic encode_bypass(bit value);
    ref_low = ref_low << 1;
    if (value) begin
      ref_low += ref_range;
    end
    if (ref_low >= 1024) begin
      put_bit(1'b1);
      ref_low -= 1024;
    end
    else if (ref_low < 512) begin
      put_bit(1'b0);
    end
    else begin
      ref_low -= 512;
      ref_outstanding++;
    end
  endtask

  // a terminate bin of 1 always ends the substream here: EncodeFlush, then zero bits to a byte
  task automatic encode_terminate(bit value);
    ref_range -= 2;
    if (value) begin
      ref_low += ref_range;
      ref_range = 2;
      renorm();
      put_bit(bit'((ref_low >> 9) & 1));
      write_bit(bit'((ref_low >> 8) & 1));
      write_bit(1'b1);
      while ((ref_bits.size() % 8) != 0) begin
        write_bit(1'b0);
      end
    end
    else begin
      renorm();
    end
  endtask

  // stimulus and expectations
  logic [63:0]          entries [$];
  bit                   entry_fast [$];
  logic [7:0]           expect_bytes [$];
  int                   expect_ends [$];
  logic [11:0]          expect_rows [$];
  logic [STATE_BITS-1:0] expect_takes [$];
  logic [7:0]           expect_take_ctu [$];
  logic [11:0]          expect_sends [$];
  logic [STATE_BITS-1:0] load_images [$];
  logic [11:0]          load_tags [$];
  int                   errors = 0;
  int                   regular_total = 0;
  int                   same_ctx_total = 0;

  function automatic logic [STATE_BITS-1:0] ref_image();
    for (int c = 0; c < NUM_CTX; c++) begin
      ref_image[7*c +: 7] = ref_ctx[c];
    end
  endfunction

  task automatic flush_bits();
    logic [7:0] value;
    while (ref_bits.size() >= 8) begin
      value = '0;
      for (int b = 0; b < 8; b++) begin
        value = {value[6:0], ref_bits.pop_front()};
      end
      expect_bytes.push_back(value);
    end
  endtask

  task automatic add_row(int row, int length, bit fast, int style);
    logic [63:0] entry;
    bit          init;
    int          qp;
    int          kind;
    int          last_ctx;
    int          ctx;
    int          count;
    bit          value;
    logic [3:0]  bypass_values;
    logic [63:0] word;
    int          first_byte;
    cabac_row_model model;
    init = ($urandom_range(0, 2) == 0);
    qp = $urandom_range(0, 51);
    kind = $urandom_range(0, 2);
    entry = '0;
    entry[63:62] = 2'd2;
    entry[61:59] = 3'd0;
    entry[58:53] = 6'(qp);
    entry[52:51] = 2'(kind);
    entry[50] = init;
    entry[49] = !init;
    entry[48:37] = 12'(row);
    entries.push_back(entry);
    entry_fast.push_back(fast);
    if (init) begin
      for (int c = 0; c < NUM_CTX; c++) begin
        ref_ctx[c] = init_state(init_value(2'(kind), 8'(c)), 6'(qp));
      end
    end
    else begin
      for (int c = 0; c < NUM_CTX; c++) begin
        ref_ctx[c] = {6'($urandom_range(0, 62)), 1'($urandom_range(0, 1))};
      end
      load_images.push_back(ref_image());
      load_tags.push_back(12'(row - 1));
    end
    expect_rows.push_back(12'(row));
    // the shared reference model codes the same bins, as a check on this encoder
    model = new();
    word = '0;
    word[57:52] = 6'(qp);
    word[51:50] = 2'(kind);
    word[49] = init;
    word[48] = !init;
    word[46:35] = 12'(row);
    model.start_row(word, ref_image());
    first_byte = expect_bytes.size();
    ref_low = 0;
    ref_range = 510;
    ref_outstanding = 0;
    ref_first = 1'b1;
    last_ctx = 0;
    for (int n = 0; n < length; n++) begin
      entry = '0;
      if ((n == 0) || ($urandom_range(0, 60) == 0)) begin
        // CTU start, sometimes with a snapshot marker after it
        entry[63:62] = 2'd2;
        entry[61:59] = 3'd1;
        entry[58:51] = 8'($urandom_range(0, 255));
        entries.push_back(entry);
        entry_fast.push_back(fast);
        expect_takes.push_back(ref_image());
        expect_take_ctu.push_back(entry[58:51]);
        if ($urandom_range(0, 3) == 0) begin
          entry = '0;
          entry[63:62] = 2'd2;
          entry[61:59] = 3'd2;
          entry[58:47] = 12'(row);
          entries.push_back(entry);
          entry_fast.push_back(fast);
          expect_takes.push_back(ref_image());
          expect_take_ctu.push_back(8'd2);
          expect_sends.push_back(12'(row));
        end
        continue;
      end
      if ($urandom_range(0, 40) == 0) begin
        entry[63:62] = 2'd1;
        entry[61] = 1'b0;
        entries.push_back(entry);
        entry_fast.push_back(fast);
        encode_terminate(1'b0);
        model.terminate_bin(1'b0);
        continue;
      end
      entry[63:62] = 2'd0;
      entry[61] = ($urandom_range(0, 9) != 0);
      if ((style == 1) || (style == 2)) begin
        entry[61] = ($urandom_range(0, 19) == 0);
      end
      if (entry[61]) begin
        if ($urandom_range(0, 1) == 0) begin
          ctx = last_ctx;
          same_ctx_total++;
        end
        else if ($urandom_range(0, 1) == 0) begin
          ctx = $urandom_range(0, 3);
        end
        else begin
          ctx = $urandom_range(0, NUM_CTX - 1);
        end
        regular_total++;
        last_ctx = ctx;
        if (style == 3) begin
          // an LPS of a likely state and four bypass bins give two bytes in one cycle
          ctx = $urandom_range(0, NUM_CTX - 1);
          last_ctx = ctx;
          value = !ref_ctx[ctx][0];
        end
        else if ($urandom_range(0, 3) == 0) begin
          value = 1'($urandom_range(0, 1));
        end
        else begin
          value = ref_ctx[ctx][0];
        end
        entry[60:53] = 8'(ctx);
        entry[52] = value;
        encode_decision(ctx, value);
        model.regular_bin(ctx, value);
      end
      count = $urandom_range(0, 4);
      if ($urandom_range(0, 2) != 0) begin
        count = 0;
      end
      if (style == 1) begin
        count = 4;
      end
      bypass_values = 4'($urandom_range(0, 15));
      if ((style == 1) || ($urandom_range(0, 7) == 0)) begin
        bypass_values = 4'hf;
      end
      if (style >= 2) begin
        count = 4;
      end
      entry[51:49] = 3'(count);
      for (int b = 0; b < count; b++) begin
        // keep low in the outstanding band, so that long runs of 0xff meet a carry or not
        if ((style >= 2) && ($urandom_range(0, 30) != 0)) begin
          bypass_values[3-b] = (ref_low < 256);
        end
        encode_bypass(bypass_values[3-b]);
        model.bypass_bin(bypass_values[3-b]);
      end
      entry[48:45] = bypass_values;
      entries.push_back(entry);
      entry_fast.push_back(fast);
      flush_bits();
    end
    entry = '0;
    entry[63:62] = 2'd1;
    entry[61] = 1'b1;
    entry[60] = 1'b1;
    entries.push_back(entry);
    entry_fast.push_back(fast);
    encode_terminate(1'b1);
    model.terminate_bin(1'b1);
    flush_bits();
    expect_ends.push_back(expect_bytes.size());
    if (model.bytes.size() != expect_bytes.size() - first_byte) begin
      $display("ERROR: row %0d: %0d bytes here, %0d in the model", row, expect_bytes.size() - first_byte, model.bytes.size());
      errors++;
    end
    else begin
      for (int b = 0; b < model.bytes.size(); b++) begin
        if (model.bytes[b] != expect_bytes[first_byte+b]) begin
          $display("ERROR: row %0d byte %0d differs from the model", row, b);
          errors++;
          break;
        end
      end
    end
  endtask

  // queue side
  int  feed_idx = 0;
  bit  fast_phase;

  assign fast_phase = (feed_idx < entries.size()) ? entry_fast[feed_idx] : 1'b0;
  assign q_data = (feed_idx < entries.size()) ? entries[feed_idx] : 64'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end
    else if (q_valid && q_ready) begin
      feed_idx <= feed_idx + 1;
      q_valid <= (feed_idx + 1 < entries.size()) && (fast_phase || ($urandom_range(0, 3) != 0));
    end
    else if (!q_valid) begin
      q_valid <= (feed_idx < entries.size()) && (fast_phase || ($urandom_range(0, 3) != 0));
    end
  end

  // output side
  int  byte_idx = 0;
  int  end_idx = 0;
  int  start_idx = 0;
  bit  in_stream = 1'b0;
  int  stall_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_ready <= 1'b0;
    end
    else if (fast_phase) begin
      out_ready <= 1'b1;
    end
    else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      out_ready <= 1'b0;
    end
    else begin
      out_ready <= ($urandom_range(0, 3) != 0);
      if ($urandom_range(0, 200) == 0) begin
        stall_left <= $urandom_range(5, 40);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (out_start) begin
        if (in_stream || (out_count != 2'd0) || out_end) begin
          $display("ERROR: substream start inside a substream or with bytes");
          errors++;
        end
        if (out_row != expect_rows[start_idx]) begin
          $display("ERROR: out_row %0d, expected %0d", out_row, expect_rows[start_idx]);
          errors++;
        end
        start_idx++;
        in_stream = 1'b1;
      end
      else if (!in_stream) begin
        $display("ERROR: output beat outside a substream");
        errors++;
      end
      for (int b = 0; b < int'(out_count); b++) begin
        if (byte_idx >= expect_bytes.size()) begin
          $display("ERROR: byte beyond the expected stream");
          errors++;
        end
        else if (out_bytes[15-8*b -: 8] != expect_bytes[byte_idx]) begin
          if (errors < 10) begin
            $display("ERROR: byte %0d is %02x, expected %02x", byte_idx, out_bytes[15-8*b -: 8], expect_bytes[byte_idx]);
          end
          errors++;
        end
        byte_idx++;
      end
      if (out_end) begin
        if (byte_idx != expect_ends[end_idx]) begin
          $display("ERROR: substream %0d ends at byte %0d, expected %0d", end_idx, byte_idx, expect_ends[end_idx]);
          errors++;
          byte_idx = expect_ends[end_idx];
        end
        end_idx++;
        in_stream = 1'b0;
      end
    end
  end

  // snapshot unit side: loads
  int  load_idx = 0;
  int  load_wait = 0;
  int  load_word_count = 0;
  bit  loading = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_en <= 1'b0;
      load_done <= 1'b0;
    end
    else begin
      load_en <= 1'b0;
      load_done <= 1'b0;
      if (load_req && !loading && !load_done) begin
        if (load_tag != load_tags[load_idx]) begin
          $display("ERROR: load tag %0d, expected %0d", load_tag, load_tags[load_idx]);
          errors++;
        end
        loading = 1'b1;
        load_wait = $urandom_range(0, 20);
        load_word_count = 0;
      end
      else if (loading && (load_wait > 0)) begin
        load_wait--;
      end
      else if (loading && (load_word_count < NUM_WORDS)) begin
        load_en <= 1'b1;
        load_word_idx <= 6'(load_word_count);
        load_word <= '0;
        for (int k = 0; k < 4; k++) begin
          if (4 * load_word_count + k < NUM_CTX) begin
            load_word[7*k +: 7] <= load_images[load_idx][7*(4*load_word_count+k) +: 7];
          end
        end
        load_word_count++;
      end
      else if (loading) begin
        load_done <= 1'b1;
        loading = 1'b0;
        load_idx++;
      end
    end
  end

  // retakes: shadow_take, then take_ack, then read the shadow back through every port
  int  take_idx = 0;
  int  take_wait = 0;
  int  read_word = -1;
  int  send_idx = 0;
  int  take_state = 0;
  logic [STATE_BITS-1:0] take_image;
  logic [5:0] word_sent;
  logic [7:0] lane_sent [2][LANES];

  // a retake loads the copy that is not current, and the read-back reads the new one
  always @(posedge clk) begin
    if (!rst_n) begin
      current_copy <= 1'b0;
    end
    else if (shadow_take) begin
      current_copy <= !current_copy;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      shadow_take <= 1'b0;
      take_ack <= 1'b0;
      take_state <= 0;
      read_word <= -1;
    end
    else begin
      shadow_take <= 1'b0;
      take_ack <= 1'b0;
      case (take_state)
        0: begin
          if (take_req) begin
            if (take_ctu != expect_take_ctu[take_idx]) begin
              $display("ERROR: take_ctu %0d, expected %0d", take_ctu, expect_take_ctu[take_idx]);
              errors++;
            end
            take_wait <= $urandom_range(0, 6);
            take_state <= 1;
          end
        end
        1: begin
          if (take_wait > 0) begin
            take_wait <= take_wait - 1;
          end
          else begin
            shadow_take <= 1'b1;
            take_state <= 2;
          end
        end
        2: begin
          take_ack <= 1'b1;
          take_image <= expect_takes[take_idx];
          take_idx <= take_idx + 1;
          read_word <= 0;
          take_state <= 3;
        end
        default: begin
          if (read_word > NUM_WORDS + 2) begin
            read_word <= -1;
            take_state <= 0;
          end
          else begin
            read_word <= read_word + 1;
          end
        end
      endcase
    end
  end

  // shadow read-back: snapshot words one cycle after the index, lanes two
  always @(posedge clk) begin
    if (rst_n && (take_state == 3)) begin
      if ((read_word >= 1) && (read_word <= NUM_WORDS)) begin
        for (int k = 0; k < 4; k++) begin
          if (4 * int'(word_sent) + k < NUM_CTX) begin
            if (snap_rd_word[7*k +: 7] != take_image[7*(4*word_sent+k) +: 7]) begin
              $display("ERROR: shadow context %0d is %0d, expected %0d", 4 * word_sent + k,
                       snap_rd_word[7*k +: 7], take_image[7*(4*word_sent+k) +: 7]);
              errors++;
            end
          end
          else if (snap_rd_word[7*k +: 7] != 7'd0) begin
            $display("ERROR: unused snapshot slot reads nonzero");
            errors++;
          end
        end
      end
      if ((read_word >= 2) && (read_word <= NUM_WORDS + 1)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_rd_state[7*lane +: 7] != take_image[7*lane_sent[1][lane] +: 7]) begin
            $display("ERROR: lane %0d read context %0d as %0d", lane, lane_sent[1][lane], lane_rd_state[7*lane +: 7]);
            errors++;
          end
        end
      end
    end
  end

  always_comb begin
    snap_rd_word_idx = (read_word >= 0) ? 6'(read_word) : 6'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rd_idx[8*lane +: 8] = (read_word >= 0) ? 8'((4 * read_word + 37 * lane) % NUM_CTX) : 8'd0;
    end
  end

  always @(posedge clk) begin
    word_sent <= snap_rd_word_idx;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sent[0][lane] <= lane_rd_idx[8*lane +: 8];
      lane_sent[1][lane] <= lane_sent[0][lane];
    end
  end

  always @(posedge clk) begin
    if (rst_n && send_req) begin
      if ((send_idx >= expect_sends.size()) || (send_row != expect_sends[send_idx])) begin
        $display("ERROR: unexpected send_req for row %0d", send_row);
        errors++;
      end
      if (take_state != 3) begin
        $display("ERROR: send_req before its retake");
        errors++;
      end
      send_idx++;
    end
  end

  // throughput in the fast rows, where queue and output never wait
  int fast_cycles = 0;
  int fast_entries = 0;

  always @(posedge clk) begin
    if (rst_n && fast_phase && q_valid && (entries[feed_idx][63:62] != 2'd2)) begin
      fast_cycles++;
      if (q_ready) begin
        fast_entries++;
      end
    end
  end

  int cycles = 0;
  int longest_run = 0;
  int carried_runs = 0;

  always @(posedge clk) begin
    if (int'(u_coder.u_bytes.run) > longest_run) begin
      longest_run = int'(u_coder.u_bytes.run);
    end
    if ((u_coder.u_bytes.drain != 16'd0) && (u_coder.u_bytes.drain_byte == 8'h00)) begin
      carried_runs++;
    end
  end

  initial begin
    int row;
    row = 100;
    for (int r = 0; r < 24; r++) begin
      add_row(row, $urandom_range(1, 400), 1'b0, (r % 6 >= 3) ? r % 6 - 2 : 0);
      row++;
    end
    add_row(row, 3000, 1'b1, 0);
    row++;
    add_row(row, 1, 1'b0, 0);
    $display("generated %0d entries, %0d substreams, %0d bytes, %0d regular bins (%0d same context as the previous)",
             entries.size(), expect_ends.size(), expect_bytes.size(), regular_total, same_ctx_total);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while ((end_idx < expect_ends.size()) && (cycles < 400000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (end_idx != expect_ends.size()) begin
      $display("ERROR: %0d of %0d substreams ended after %0d cycles", end_idx, expect_ends.size(), cycles);
      errors++;
    end
    if (take_idx != expect_takes.size()) begin
      $display("ERROR: %0d of %0d retakes", take_idx, expect_takes.size());
      errors++;
    end
    if (send_idx != expect_sends.size()) begin
      $display("ERROR: %0d of %0d snapshot sends", send_idx, expect_sends.size());
      errors++;
    end
    if (busy) begin
      $display("ERROR: coder busy at the end");
      errors++;
    end
    $display("fast rows: %0d entries in %0d cycles; %0d retakes, %0d loads, %0d sends, longest 0xff run %0d, %0d cycles draining carried runs",
             fast_entries, fast_cycles, take_idx, load_idx, send_idx, longest_run, carried_runs);
    if (fast_entries * 100 < fast_cycles * 97) begin
      $display("ERROR: fewer than 0.97 entries per cycle");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS arith_coder_unit_tb: %0d bytes in %0d substreams, %0d cycles", byte_idx, end_idx, cycles);
    end
    else begin
      $display("FAIL arith_coder_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
