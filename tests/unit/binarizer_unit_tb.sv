module binarizer_unit_tb;

  import cabac_model_pkg::*;

  // bin kinds of the comparison: 0 regular, 1 bypass, 2 terminate, 3 marker
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] ctx;
    logic       val;
  } tb_bin_t;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        q_valid;
  logic        q_ready;
  logic [63:0] q_data;
  logic        busy;
  logic        bad_word;

  binarizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .busy(busy),
    .bad_word(bad_word)
  );

  logic [63:0] words[$];
  tb_bin_t     expected[$];
  tb_bin_t     received[$];
  logic [63:0] expected_markers[$];
  logic [63:0] received_markers[$];
  logic [63:0] received_entries[$];
  int          in_rate;
  int          out_rate;
  int          errors;
  int          bad_words;
  longint      random_bins;
  longint      cycle;
  logic        last_stall;
  logic [63:0] last_data;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // word source, random gaps
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end
    else begin
      if (in_valid && in_ready) begin
        in_valid <= 1'b0;
      end
      if ((!in_valid || in_ready) && words.size() > 0 && $urandom_range(99) < in_rate) begin
        in_valid <= 1'b1;
        in_data <= words.pop_front();
      end
    end
  end

  // queue sink, random backpressure
  always @(posedge clk) begin
    q_ready <= $urandom_range(99) < out_rate;
  end

  function automatic void unpack(logic [63:0] entry);
    tb_bin_t b;
    case (entry[63:62])
      2'd0: begin
        if (entry[61]) begin
          b.kind = 2'd0;
          b.ctx = entry[60:53];
          b.val = entry[52];
          received.push_back(b);
        end
        for (int k = 0; k < int'(entry[51:49]); k++) begin
          b.kind = 2'd1;
          b.ctx = 8'd255;
          b.val = entry[48 - k];
          received.push_back(b);
        end
      end
      2'd1: begin
        b.kind = 2'd2;
        b.ctx = 8'd254;
        b.val = entry[61];
        received.push_back(b);
      end
      default: begin
        b.kind = 2'd3;
        b.ctx = {5'd0, entry[61:59]};
        b.val = 1'b0;
        received.push_back(b);
        received_markers.push_back(entry);
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (q_valid && q_ready) begin
        received_entries.push_back(q_data);
        unpack(q_data);
      end
      if (last_stall && (!q_valid || q_data != last_data)) begin
        $display("ERROR: q_valid or q_data changed under backpressure at cycle %0d", cycle);
        errors++;
      end
      if (bad_word) begin
        bad_words++;
      end
      last_stall <= q_valid && !q_ready;
      last_data <= q_data;
    end
  end

  // expected bins
  function automatic void reg_bin(int ctx, bit value);
    tb_bin_t b;
    b.kind = 2'd0;
    b.ctx = 8'(ctx);
    b.val = value;
    expected.push_back(b);
  endfunction

  function automatic void bypass(bit value);
    tb_bin_t b;
    b.kind = 2'd1;
    b.ctx = 8'd255;
    b.val = value;
    expected.push_back(b);
  endfunction

  // string of bypass bins, first bin leftmost
  function automatic void bypass_string(string bits);
    for (int k = 0; k < bits.len(); k++) begin
      if (bits[k] == "0") begin
        bypass(1'b0);
      end
      else if (bits[k] == "1") begin
        bypass(1'b1);
      end
    end
  endfunction

  function automatic void terminate(bit value);
    tb_bin_t b;
    b.kind = 2'd2;
    b.ctx = 8'd254;
    b.val = value;
    expected.push_back(b);
  endfunction

  function automatic void marker(logic [63:0] entry);
    tb_bin_t b;
    b.kind = 2'd3;
    b.ctx = {5'd0, entry[61:59]};
    b.val = 1'b0;
    expected.push_back(b);
    expected_markers.push_back(entry);
  endfunction

  // syntax words
  function automatic logic [63:0] syntax(int kind, logic [57:0] fields);
    return {6'(kind), fields};
  endfunction

  function automatic logic [63:0] row_start(int qp, int init_type, bit init, bit sync, bit send, int row);
    logic [63:0] w;
    w = '0;
    w[57:52] = 6'(qp);
    w[51:50] = 2'(init_type);
    w[49] = init;
    w[48] = sync;
    w[47] = send;
    w[46:35] = 12'(row);
    return w;
  endfunction

  function automatic logic [63:0] row_marker(int qp, int init_type, bit init, bit sync, int row);
    logic [63:0] e;
    e = '0;
    e[63:62] = 2'd2;
    e[61:59] = 3'd0;
    e[58:53] = 6'(qp);
    e[52:51] = 2'(init_type);
    e[50] = init;
    e[49] = sync;
    e[48:37] = 12'(row);
    return e;
  endfunction

  function automatic logic [63:0] ctu_start(int column, bit left, bit above, logic [15:0] depths, logic [7:0] skips);
    logic [63:0] w;
    w = '0;
    w[63:58] = 6'h01;
    w[57:50] = 8'(column);
    w[49] = left;
    w[48] = above;
    w[47:32] = depths;
    w[31:24] = skips;
    return w;
  endfunction

  function automatic logic [63:0] ctu_marker(int column);
    logic [63:0] e;
    e = '0;
    e[63:62] = 2'd2;
    e[61:59] = 3'd1;
    e[58:51] = 8'(column);
    return e;
  endfunction

  function automatic logic [63:0] snapshot_marker(int row);
    logic [63:0] e;
    e = '0;
    e[63:62] = 2'd2;
    e[61:59] = 3'd2;
    e[58:47] = 12'(row);
    return e;
  endfunction

  function automatic logic [63:0] ctu_end(bit end_of_slice, bit last_in_row);
    logic [63:0] w;
    w = '0;
    w[63:58] = 6'h02;
    w[57] = end_of_slice;
    w[56] = last_in_row;
    return w;
  endfunction

  function automatic logic [63:0] position(int x, int y, int depth, bit value);
    return syntax(0, 58'({depth[1:0], y[2:0], x[2:0], value}));
  endfunction

  function automatic logic [63:0] last_pos(int column, int row, int log2, int cidx, int scan);
    logic [63:0] w;
    w = '0;
    w[63:58] = 6'h31;
    w[4:0] = 5'(column);
    w[9:5] = 5'(row);
    w[12:10] = 3'(log2);
    w[14:13] = 2'(cidx);
    w[16:15] = 2'(scan);
    return w;
  endfunction

  function automatic logic [63:0] subblock(int index, int xs, int ys, logic [15:0] sig, int last_n, bit has_last);
    logic [63:0] w;
    w = '0;
    w[63:58] = 6'h32;
    w[5:0] = 6'(index);
    w[8:6] = 3'(xs);
    w[11:9] = 3'(ys);
    w[27:12] = sig;
    w[31:28] = 4'(last_n);
    w[32] = has_last;
    w[33] = index == 0;
    return w;
  endfunction

  function automatic logic [63:0] coeff(int count, int l0, bit s0, int l1, bit s1, int l2, bit s2);
    logic [63:0] w;
    w = '0;
    w[63:58] = 6'h33;
    w[15:0] = 16'(l0);
    w[16] = s0;
    w[32:17] = 16'(l1);
    w[33] = s1;
    w[49:34] = 16'(l2);
    w[50] = s2;
    w[52:51] = 2'(count);
    return w;
  endfunction

  function automatic logic [63:0] element(int kind, int fields);
    logic [63:0] w;
    w = '0;
    w[63:58] = 6'(kind);
    w[31:0] = 32'(fields);
    return w;
  endfunction

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(posedge clk);
      waited++;
      if (words.size() == 0 && !in_valid && !busy) begin
        quiet++;
      end
      else begin
        quiet = 0;
      end
      if (waited > 2000000) begin
        $display("FAIL binarizer_unit_tb: the binarizer stays busy");
        $finish;
      end
    end
  endtask

  task automatic check(string label);
    int mismatches;
    drain();
    mismatches = 0;
    if (received.size() != expected.size()) begin
      $display("ERROR %s: %0d bins received, %0d expected", label, received.size(), expected.size());
      mismatches++;
    end
    for (int k = 0; k < received.size() && k < expected.size(); k++) begin
      if (received[k] != expected[k]) begin
        if (mismatches < 6) begin
          $display("ERROR %s: bin %0d is kind %0d ctx %0d val %0d, expected kind %0d ctx %0d val %0d", label, k,
                   received[k].kind, received[k].ctx, received[k].val,
                   expected[k].kind, expected[k].ctx, expected[k].val);
        end
        mismatches++;
      end
    end
    if (received_markers.size() != expected_markers.size()) begin
      $display("ERROR %s: %0d markers, %0d expected", label, received_markers.size(), expected_markers.size());
      mismatches++;
    end
    for (int k = 0; k < received_markers.size() && k < expected_markers.size(); k++) begin
      if (received_markers[k] != expected_markers[k]) begin
        $display("ERROR %s: marker %0d is %h, expected %h", label, k, received_markers[k], expected_markers[k]);
        mismatches++;
      end
    end
    if (mismatches == 0) begin
      $display("pass %s: %0d bins in %0d entries", label, received.size(), received_entries.size());
    end
    errors += mismatches;
    expected.delete();
    received.delete();
    expected_markers.delete();
    received_markers.delete();
    received_entries.delete();
  endtask

  // directed cases, expected bins worked from ITU-T H.265, clauses 9.3.3 and 9.3.4.2
  task automatic directed_ctu();
    words.push_back(row_start(30, 1, 1, 0, 1, 5));
    marker(row_marker(30, 1, 1, 0, 5));
    words.push_back(ctu_start(0, 0, 1, 16'b00_00_00_00_11_10_01_01, 8'b0000_0100));
    marker(ctu_marker(0));
    words.push_back(element(6'h10, 0));
    reg_bin(0, 0);
    words.push_back(element(6'h11, 2));
    reg_bin(1, 1);
    bypass_string("1");
    words.push_back(element(6'h12, 3));
    bypass_string("1110");
    words.push_back(element(6'h12, 7));
    bypass_string("1111111");
    words.push_back(element(6'h13, 1));
    bypass_string("1");
    words.push_back(element(6'h14, 19));
    bypass_string("10011");
    words.push_back(element(6'h15, 2));
    bypass_string("10");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("sao");
    // exact packing of the sao entries
    words.push_back(element(6'h10, 0));
    words.push_back(element(6'h11, 2));
    words.push_back(element(6'h12, 3));
    words.push_back(element(6'h12, 7));
    words.push_back(element(6'h13, 1));
    words.push_back(element(6'h14, 19));
    words.push_back(element(6'h15, 2));
    words.push_back(ctu_end(0, 0));
    drain();
    begin
      logic [63:0] packed_entries[8];
      packed_entries[0] = {2'd0, 1'b1, 8'd0, 1'b0, 3'd0, 4'b0000, 45'd0};
      packed_entries[1] = {2'd0, 1'b1, 8'd1, 1'b1, 3'd4, 4'b1111, 45'd0};
      packed_entries[2] = {2'd0, 1'b0, 8'd0, 1'b0, 3'd4, 4'b0111, 45'd0};
      packed_entries[3] = {2'd0, 1'b0, 8'd0, 1'b0, 3'd4, 4'b1111, 45'd0};
      packed_entries[4] = {2'd0, 1'b0, 8'd0, 1'b0, 3'd4, 4'b1100, 45'd0};
      packed_entries[5] = {2'd0, 1'b0, 8'd0, 1'b0, 3'd4, 4'b1110, 45'd0};
      packed_entries[6] = {2'd1, 1'b0, 1'b0, 60'd0};
      if (received_entries.size() != 7) begin
        $display("ERROR packing: %0d entries, expected 7", received_entries.size());
        errors++;
      end
      else begin
        for (int k = 0; k < 7; k++) begin
          if (received_entries[k] != packed_entries[k]) begin
            $display("ERROR packing: entry %0d is %h, expected %h", k, received_entries[k], packed_entries[k]);
            errors++;
          end
        end
        $display("pass packing: 7 entries");
      end
      received.delete();
      received_entries.delete();
    end

    // coding quadtree and coding units of CTU 0
    words.push_back(ctu_start(0, 0, 1, 16'b00_00_00_00_11_10_01_01, 8'b0000_0100));
    marker(ctu_marker(0));
    words.push_back(position(0, 0, 0, 1) | syntax(6'h18, 0));
    reg_bin(3, 1);
    words.push_back(position(0, 0, 1, 1) | syntax(6'h18, 0));
    reg_bin(2, 1);
    words.push_back(position(0, 0, 2, 0) | syntax(6'h18, 0));
    reg_bin(2, 0);
    words.push_back(position(0, 0, 2, 0) | syntax(6'h19, 0));
    words.push_back(element(6'h1A, 0));
    reg_bin(5, 0);
    words.push_back(element(6'h1B, 1));
    reg_bin(8, 1);
    words.push_back(element(6'h1C, 32'b01000));
    reg_bin(9, 1);
    words.push_back(element(6'h1D, 1));
    reg_bin(13, 1);
    words.push_back(element(6'h1E, 1));
    bypass_string("10");
    words.push_back(element(6'h1E, 2));
    bypass_string("11");
    words.push_back(element(6'h1F, 5'b01101));
    bypass_string("01101");
    words.push_back(element(6'h20, 4));
    reg_bin(14, 0);
    words.push_back(element(6'h20, 2));
    reg_bin(14, 1);
    bypass_string("10");
    words.push_back(element(6'h2B, (4 << 1) | 0));
    reg_bin(27, 0);
    words.push_back(element(6'h2D, 1));
    reg_bin(31, 1);
    words.push_back(element(6'h2D, 0));
    reg_bin(31, 0);
    words.push_back(element(6'h2C, 1));
    reg_bin(30, 1);
    words.push_back(element(6'h2E, 7));
    reg_bin(37, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    bypass_string("101");
    words.push_back(element(6'h2F, 1));
    bypass_string("1");
    words.push_back(position(2, 0, 2, 1) | syntax(6'h18, 0));
    reg_bin(2, 1);
    words.push_back(position(2, 0, 3, 0) | syntax(6'h19, 0));
    words.push_back(element(6'h1A, 1));
    reg_bin(6, 1);
    words.push_back(element(6'h23, (5 << 3) | 3));
    reg_bin(17, 1);
    bypass_string("110");
    words.push_back(position(3, 0, 3, 0) | syntax(6'h19, 0));
    words.push_back(element(6'h1A, 0));
    reg_bin(6, 0);
    words.push_back(element(6'h1B, 0));
    reg_bin(8, 0);
    words.push_back(element(6'h1C, 32'b10001));
    reg_bin(9, 0);
    reg_bin(10, 1);
    words.push_back(element(6'h22, 0));
    reg_bin(16, 0);
    words.push_back(element(6'h24, 2));
    reg_bin(21, 1);
    words.push_back(element(6'h25, (4 << 4) | 3));
    reg_bin(23, 1);
    reg_bin(24, 1);
    bypass_string("10");
    words.push_back(element(6'h27, 1));
    reg_bin(35, 1);
    words.push_back(element(6'h27, 1));
    reg_bin(35, 1);
    words.push_back(element(6'h28, 1));
    reg_bin(36, 1);
    words.push_back(element(6'h28, 0));
    reg_bin(36, 0);
    words.push_back(element(6'h29, 10));
    bypass_string("110100");
    words.push_back(element(6'h2A, 1));
    bypass_string("1");
    words.push_back(element(6'h29, 65535));
    bypass_string("111111111111111 0 0000000000000001");
    words.push_back(element(6'h2A, 0));
    bypass_string("0");
    words.push_back(element(6'h26, 1));
    reg_bin(25, 1);
    words.push_back(element(6'h24, 32'b101));
    reg_bin(22, 1);
    words.push_back(element(6'h24, 0));
    reg_bin(21, 0);
    reg_bin(22, 0);
    words.push_back(element(6'h25, (1 << 4) | 0));
    reg_bin(23, 0);
    words.push_back(element(6'h25, (1 << 4) | 1));
    reg_bin(23, 1);
    words.push_back(element(6'h25, (0 << 4) | 0));
    words.push_back(element(6'h25, (2 << 4) | 2));
    reg_bin(23, 1);
    reg_bin(24, 1);
    words.push_back(element(6'h25, (5 << 4) | 2));
    reg_bin(23, 1);
    reg_bin(24, 1);
    bypass_string("0");
    words.push_back(element(6'h23, (1 << 3) | 0));
    words.push_back(element(6'h23, (5 << 3) | 0));
    reg_bin(17, 0);
    words.push_back(element(6'h23, (5 << 3) | 4));
    reg_bin(17, 1);
    bypass_string("111");
    words.push_back(element(6'h23, (2 << 3) | 1));
    reg_bin(17, 1);
    words.push_back(element(6'h21, 1));
    reg_bin(15, 1);
    // 32x32 coding unit: asymmetric partitions
    words.push_back(position(0, 4, 1, 0) | syntax(6'h19, 0));
    words.push_back(element(6'h1C, 32'b10001));
    reg_bin(9, 0);
    reg_bin(10, 1);
    reg_bin(12, 1);
    words.push_back(element(6'h1C, 32'b10010));
    reg_bin(9, 0);
    reg_bin(10, 0);
    reg_bin(12, 1);
    words.push_back(element(6'h1C, 32'b10100));
    reg_bin(9, 0);
    reg_bin(10, 1);
    reg_bin(12, 0);
    bypass_string("0");
    words.push_back(element(6'h1C, 32'b10101));
    reg_bin(9, 0);
    reg_bin(10, 1);
    reg_bin(12, 0);
    bypass_string("1");
    words.push_back(element(6'h1C, 32'b10110));
    reg_bin(9, 0);
    reg_bin(10, 0);
    reg_bin(12, 0);
    bypass_string("0");
    words.push_back(element(6'h1C, 32'b10111));
    reg_bin(9, 0);
    reg_bin(10, 0);
    reg_bin(12, 0);
    bypass_string("1");
    words.push_back(element(6'h1C, 32'b00010));
    reg_bin(9, 0);
    reg_bin(10, 0);
    words.push_back(element(6'h1C, 32'b01011));
    reg_bin(9, 0);
    words.push_back(element(6'h24, 1));
    reg_bin(19, 0);
    reg_bin(22, 1);
    words.push_back(element(6'h11, 0));
    reg_bin(1, 0);
    words.push_back(element(6'h11, 1));
    reg_bin(1, 1);
    bypass_string("0");
    words.push_back(element(6'h2D, (2 << 1) | 1));
    reg_bin(33, 1);
    words.push_back(element(6'h2C, (1 << 1) | 0));
    reg_bin(29, 0);
    words.push_back(element(6'h2B, (5 << 1) | 1));
    reg_bin(26, 1);
    words.push_back(element(6'h2B, (3 << 1) | 1));
    reg_bin(28, 1);
    words.push_back(element(6'h2E, 0));
    reg_bin(37, 0);
    words.push_back(element(6'h2E, 3));
    reg_bin(37, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 0);
    words.push_back(element(6'h2E, 4));
    reg_bin(37, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 0);
    words.push_back(element(6'h2E, 5));
    reg_bin(37, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    bypass_string("0");
    words.push_back(element(6'h2E, 127));
    reg_bin(37, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    reg_bin(38, 1);
    bypass_string("111111 0 111011");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("coding units");

    // CTU 1 of the send row: left map from CTU 0, snapshot marker after the terminate
    words.push_back(ctu_start(1, 1, 1, 16'd0, 8'd0));
    marker(ctu_marker(1));
    words.push_back(position(0, 0, 0, 1) | syntax(6'h18, 0));
    reg_bin(3, 1);
    words.push_back(position(0, 4, 1, 0) | syntax(6'h18, 0));
    reg_bin(2, 0);
    words.push_back(position(0, 0, 3, 0) | syntax(6'h19, 0));
    words.push_back(element(6'h1A, 0));
    reg_bin(5, 0);
    words.push_back(ctu_end(0, 0));
    terminate(0);
    marker(snapshot_marker(5));
    words.push_back(ctu_start(2, 1, 1, 16'd0, 8'd0));
    marker(ctu_marker(2));
    words.push_back(ctu_end(1, 0));
    terminate(1);
    check("snapshot");

    // a row two CTUs wide: the snapshot goes between the two terminates
    words.push_back(row_start(22, 2, 0, 1, 1, 6));
    marker(row_marker(22, 2, 0, 1, 6));
    words.push_back(ctu_start(0, 0, 1, 16'd0, 8'd0));
    marker(ctu_marker(0));
    words.push_back(ctu_end(0, 0));
    terminate(0);
    words.push_back(ctu_start(1, 1, 1, 16'd0, 8'd0));
    marker(ctu_marker(1));
    words.push_back(ctu_end(0, 1));
    terminate(0);
    marker(snapshot_marker(6));
    terminate(1);
    words.push_back(row_start(22, 2, 1, 0, 0, 7));
    marker(row_marker(22, 2, 1, 0, 7));
    words.push_back(ctu_start(0, 0, 0, 16'd0, 8'd0));
    marker(ctu_marker(0));
    words.push_back(ctu_end(0, 0));
    terminate(0);
    words.push_back(ctu_start(1, 1, 0, 16'd0, 8'd0));
    marker(ctu_marker(1));
    words.push_back(ctu_end(0, 1));
    terminate(0);
    terminate(1);
    check("row ends");
  endtask

  task automatic directed_residual();
    // 4x4 luma, diagonal scan
    words.push_back(last_pos(1, 2, 2, 0, 0));
    reg_bin(39, 1);
    reg_bin(40, 0);
    reg_bin(57, 1);
    reg_bin(58, 1);
    reg_bin(59, 0);
    words.push_back(subblock(0, 0, 0, 16'h00AD, 7, 1));
    reg_bin(86, 0);
    reg_bin(83, 1);
    reg_bin(82, 0);
    reg_bin(85, 1);
    reg_bin(80, 1);
    reg_bin(81, 0);
    reg_bin(79, 1);
    words.push_back(coeff(3, 3, 0, 1, 0, 2, 0));
    reg_bin(122, 1);
    reg_bin(121, 0);
    reg_bin(121, 1);
    words.push_back(coeff(2, 1, 1, 5, 1, 0, 0));
    reg_bin(121, 0);
    reg_bin(121, 1);
    reg_bin(145, 1);
    bypass_string("00011");
    bypass_string("0 0 1110");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("tu 4x4");

    // 8x8 luma, horizontal scan, one empty subblock
    words.push_back(last_pos(1, 5, 3, 0, 1));
    reg_bin(42, 1);
    reg_bin(42, 0);
    reg_bin(60, 1);
    reg_bin(60, 1);
    reg_bin(61, 1);
    reg_bin(61, 1);
    reg_bin(62, 0);
    bypass_string("1");
    words.push_back(subblock(2, 0, 1, 16'h0024, 5, 1));
    reg_bin(98, 0);
    reg_bin(97, 0);
    reg_bin(98, 1);
    reg_bin(98, 0);
    reg_bin(99, 0);
    words.push_back(coeff(2, 1, 0, 2, 1, 0, 0));
    reg_bin(130, 0);
    reg_bin(131, 1);
    reg_bin(147, 0);
    bypass_string("01");
    words.push_back(subblock(1, 1, 0, 16'h0000, 0, 0));
    reg_bin(75, 0);
    words.push_back(subblock(0, 0, 0, 16'h0013, 0, 0));
    for (int k = 15; k >= 0; k--) begin
      int x;
      x = k % 4;
      if (k == 0) begin
        reg_bin(79, 1);
      end
      else begin
        reg_bin(x == 0 ? 96 : x == 1 ? 95 : 94, k == 4 || k == 1);
      end
    end
    words.push_back(coeff(3, 1, 0, 1, 1, 1, 0));
    reg_bin(126, 0);
    reg_bin(127, 0);
    reg_bin(128, 0);
    bypass_string("010");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("tu 8x8 horizontal");

    // 8x8 chroma, diagonal scan: eight greater1 flags, rice growth, inferred DC
    words.push_back(last_pos(5, 7, 3, 1, 0));
    reg_bin(54, 1);
    reg_bin(54, 1);
    reg_bin(55, 1);
    reg_bin(55, 1);
    reg_bin(56, 0);
    reg_bin(72, 1);
    reg_bin(72, 1);
    reg_bin(73, 1);
    reg_bin(73, 1);
    reg_bin(74, 1);
    bypass_string("11");
    words.push_back(subblock(3, 1, 1, 16'h07FF, 10, 1));
    for (int k = 9; k >= 0; k--) begin
      reg_bin(k >= 6 ? 115 : k >= 1 ? 116 : 117, 1);
    end
    words.push_back(coeff(3, 1, 0, 2, 1, 1, 0));
    reg_bin(138, 0);
    reg_bin(139, 1);
    reg_bin(137, 0);
    words.push_back(coeff(3, 3, 1, 1, 0, 1, 1));
    reg_bin(137, 1);
    reg_bin(137, 0);
    reg_bin(137, 0);
    words.push_back(coeff(3, 4, 0, 1, 1, 20, 0));
    reg_bin(137, 1);
    reg_bin(137, 0);
    words.push_back(coeff(2, 100, 1, 7, 0, 0, 0));
    reg_bin(149, 0);
    bypass_string("01010101010");
    bypass_string("10 110 111110111 11111110011011 0110");
    words.push_back(subblock(2, 1, 0, 16'h0001, 0, 0));
    reg_bin(78, 1);
    begin
      int table_i2[16] = '{0, 117, 116, 117, 116, 115, 117, 116, 115, 115, 116, 115, 115, 115, 115, 115};
      for (int k = 15; k >= 1; k--) begin
        reg_bin(table_i2[k], 0);
      end
    end
    words.push_back(coeff(1, 2, 0, 0, 0, 0, 0));
    reg_bin(142, 1);
    reg_bin(150, 0);
    bypass_string("0");
    words.push_back(subblock(1, 0, 1, 16'h0000, 0, 0));
    reg_bin(78, 0);
    words.push_back(subblock(0, 0, 0, 16'h0008, 0, 0));
    begin
      int table_i0[16] = '{106, 116, 117, 115, 116, 117, 115, 115, 116, 117, 115, 115, 116, 115, 115, 115};
      for (int k = 15; k >= 0; k--) begin
        reg_bin(table_i0[k], k == 3);
      end
    end
    words.push_back(coeff(1, 1, 1, 0, 0, 0, 0));
    reg_bin(142, 0);
    bypass_string("1");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("tu 8x8 chroma");

    // 4x4 luma, vertical scan swaps the last position
    words.push_back(last_pos(3, 0, 2, 0, 2));
    reg_bin(39, 0);
    reg_bin(57, 1);
    reg_bin(58, 1);
    reg_bin(59, 1);
    words.push_back(subblock(0, 0, 0, 16'h1000, 12, 1));
    begin
      int table_v[12] = '{79, 81, 85, 86, 80, 82, 85, 86, 83, 83, 87, 87};
      for (int k = 11; k >= 0; k--) begin
        reg_bin(table_v[k], 0);
      end
    end
    words.push_back(coeff(1, 40, 0, 0, 0, 0, 0));
    reg_bin(122, 1);
    reg_bin(145, 1);
    bypass_string("0");
    bypass_string("11111111 0 00011");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("tu 4x4 vertical");

    // 32x32 luma, largest last position and a 16-bit level
    words.push_back(last_pos(31, 20, 5, 0, 0));
    reg_bin(49, 1);
    reg_bin(49, 1);
    reg_bin(50, 1);
    reg_bin(50, 1);
    reg_bin(51, 1);
    reg_bin(51, 1);
    reg_bin(52, 1);
    reg_bin(52, 1);
    reg_bin(53, 1);
    reg_bin(67, 1);
    reg_bin(67, 1);
    reg_bin(68, 1);
    reg_bin(68, 1);
    reg_bin(69, 1);
    reg_bin(69, 1);
    reg_bin(70, 1);
    reg_bin(70, 1);
    reg_bin(71, 0);
    bypass_string("111 100");
    words.push_back(subblock(50, 7, 5, 16'h0200, 9, 1));
    reg_bin(103, 0);
    reg_bin(103, 0);
    reg_bin(103, 0);
    reg_bin(104, 0);
    reg_bin(104, 0);
    reg_bin(104, 0);
    reg_bin(104, 0);
    reg_bin(104, 0);
    reg_bin(105, 0);
    words.push_back(coeff(1, 65535, 1, 0, 0, 0, 0));
    reg_bin(130, 1);
    reg_bin(147, 1);
    bypass_string("1");
    bypass_string("111111111111111111 0 111111111111010");
    words.push_back(ctu_end(0, 0));
    terminate(0);
    check("tu 32x32");

    // unknown kinds are dropped and flagged
    bad_words = 0;
    words.push_back(element(6'h30, 1));
    words.push_back(element(6'h16, 1));
    words.push_back(element(6'h10, 1));
    reg_bin(0, 1);
    words.push_back(ctu_end(1, 0));
    terminate(1);
    check("unknown kinds");
    if (bad_words != 2) begin
      $display("ERROR: %0d bad_word pulses, expected 2", bad_words);
      errors++;
    end
  endtask

  // throughput: one-entry words at full rate
  task automatic throughput();
    longint start;
    longint first_out;
    longint last_out;
    int entries;
    in_rate = 100;
    out_rate = 100;
    drain();
    for (int k = 0; k < 200; k++) begin
      words.push_back(element(6'h1B, k % 2));
    end
    words.push_back(ctu_end(0, 0));
    start = cycle;
    first_out = 0;
    last_out = 0;
    entries = 0;
    while (entries < 201) begin
      @(posedge clk);
      if (q_valid && q_ready) begin
        if (entries == 0) begin
          first_out = cycle;
        end
        last_out = cycle;
        entries++;
      end
    end
    $display("throughput: 201 entries in %0d cycles after a latency of %0d", last_out - first_out + 1,
             first_out - start);
    if (last_out - first_out + 1 > 203) begin
      $display("ERROR: throughput below one entry a cycle");
      errors++;
    end
    drain();
    received.delete();
    received_entries.delete();
  endtask

  // random rows against the reference model
  function automatic void diagonal(int size, int index, output int x, output int y);
    int count;
    int px;
    int py;
    count = 0;
    px = 0;
    py = 0;
    x = 0;
    y = 0;
    for (int d = 0; d < 2 * size - 1; d++) begin
      py = d;
      px = 0;
      while (py >= 0) begin
        if (px < size && py < size) begin
          if (count == index) begin
            x = px;
            y = py;
          end
          count++;
        end
        py--;
        px++;
      end
    end
  endfunction

  function automatic void scan_at(int scan, int size, int index, output int x, output int y);
    if (scan == 1) begin
      x = index % size;
      y = index / size;
    end
    else if (scan == 2) begin
      x = index / size;
      y = index % size;
    end
    else begin
      diagonal(size, index, x, y);
    end
  endfunction

  function automatic int random_level();
    int pick;
    pick = $urandom_range(99);
    if (pick < 55) begin
      return 1;
    end
    else if (pick < 75) begin
      return 2;
    end
    else if (pick < 85) begin
      return $urandom_range(3, 6);
    end
    else if (pick < 97) begin
      return $urandom_range(7, 300);
    end
    else begin
      return $urandom_range(301, 65535);
    end
  endfunction

  task automatic random_tu(ref logic [63:0] stream[$]);
    int log2;
    int cidx;
    int scan;
    int size;
    int subblocks;
    int density;
    int level[32][32];
    bit sign[32][32];
    int last_i;
    int last_n;
    int xs;
    int ys;
    int xp;
    int yp;
    int x;
    int y;
    logic [15:0] sig;
    int pending_level[$];
    bit pending_sign[$];
    cidx = $urandom_range(2);
    log2 = cidx == 0 ? $urandom_range(2, 5) : $urandom_range(2, 4);
    scan = log2 <= 3 ? $urandom_range(2) : 0;
    size = 1 << log2;
    subblocks = size / 4;
    density = $urandom_range(2, 70);
    last_i = -1;
    last_n = -1;
    for (int i = 0; i < subblocks * subblocks; i++) begin
      scan_at(scan, subblocks, i, xs, ys);
      for (int n = 0; n < 16; n++) begin
        scan_at(scan, 4, n, xp, yp);
        x = xs * 4 + xp;
        y = ys * 4 + yp;
        level[x][y] = ($urandom_range(99) < density) ? random_level() : 0;
        sign[x][y] = $urandom_range(1);
        if (level[x][y] != 0) begin
          last_i = i;
          last_n = n;
        end
      end
    end
    if (last_i < 0) begin
      last_i = 0;
      last_n = 0;
      level[0][0] = 1;
    end
    scan_at(scan, subblocks, last_i, xs, ys);
    scan_at(scan, 4, last_n, xp, yp);
    stream.push_back(last_pos(xs * 4 + xp, ys * 4 + yp, log2, cidx, scan));
    for (int i = last_i; i >= 0; i--) begin
      scan_at(scan, subblocks, i, xs, ys);
      sig = '0;
      pending_level.delete();
      pending_sign.delete();
      for (int n = 15; n >= 0; n--) begin
        scan_at(scan, 4, n, xp, yp);
        x = xs * 4 + xp;
        y = ys * 4 + yp;
        if (level[x][y] != 0 && (i < last_i || n <= last_n)) begin
          sig[n] = 1'b1;
          pending_level.push_back(level[x][y]);
          pending_sign.push_back(sign[x][y]);
        end
      end
      stream.push_back(subblock(i, xs, ys, sig, i == last_i ? last_n : 0, i == last_i));
      while (pending_level.size() > 0) begin
        int take_count;
        int l[3];
        bit s[3];
        take_count = pending_level.size() < 3 ? pending_level.size() : $urandom_range(1, 3);
        if (take_count > pending_level.size()) begin
          take_count = pending_level.size();
        end
        for (int k = 0; k < 3; k++) begin
          l[k] = 0;
          s[k] = 0;
          if (k < take_count) begin
            l[k] = pending_level.pop_front();
            s[k] = pending_sign.pop_front();
          end
        end
        stream.push_back(coeff(take_count, l[0], s[0], l[1], s[1], l[2], s[2]));
      end
    end
  endtask

  function automatic logic [63:0] random_element();
    int kind;
    int pick;
    int fields;
    int depth;
    int maximum;
    pick = $urandom_range(27);
    fields = 0;
    case (pick)
      0: begin kind = 6'h10; fields = $urandom_range(1); end
      1: begin kind = 6'h11; fields = $urandom_range(2); end
      2: begin kind = 6'h12; fields = $urandom_range(7); end
      3: begin kind = 6'h13; fields = $urandom_range(1); end
      4: begin kind = 6'h14; fields = $urandom_range(31); end
      5: begin kind = 6'h15; fields = $urandom_range(3); end
      6: begin
        kind = 6'h18;
        fields = ($urandom_range(2) << 7) | ($urandom_range(7) << 4) | ($urandom_range(7) << 1) | $urandom_range(1);
      end
      7: begin
        kind = 6'h19;
        depth = $urandom_range(3);
        fields = (depth << 7) | ((($urandom_range(7) >> (3 - depth)) << (3 - depth)) << 4)
               | ((($urandom_range(7) >> (3 - depth)) << (3 - depth)) << 1);
      end
      8: begin kind = 6'h1A; fields = $urandom_range(1); end
      9: begin kind = 6'h1B; fields = $urandom_range(1); end
      10: begin
        kind = 6'h1C;
        if ($urandom_range(1)) begin
          fields = 8 | ($urandom_range(1) ? 3 : 0);
        end
        else begin
          fields = ($urandom_range(1) << 4) | $urandom_range(7);
          if ((fields & 7) == 3) begin
            fields = fields & ~1;
          end
        end
      end
      11: begin kind = 6'h1D; fields = $urandom_range(1); end
      12: begin kind = 6'h1E; fields = $urandom_range(2); end
      13: begin kind = 6'h1F; fields = $urandom_range(31); end
      14: begin kind = 6'h20; fields = $urandom_range(4); end
      15: begin kind = 6'h21; fields = $urandom_range(1); end
      16: begin kind = 6'h22; fields = $urandom_range(1); end
      17: begin
        kind = 6'h23;
        maximum = $urandom_range(1, 5);
        fields = (maximum << 3) | $urandom_range(maximum - 1);
      end
      18: begin
        kind = 6'h24;
        if ($urandom_range(1)) begin
          fields = 4 | $urandom_range(1);
        end
        else begin
          fields = $urandom_range(2);
        end
      end
      19: begin
        kind = 6'h25;
        maximum = $urandom_range(15);
        fields = (maximum << 4) | $urandom_range(maximum);
      end
      20: begin kind = 6'h26 + $urandom_range(2); fields = $urandom_range(1); end
      21: begin kind = 6'h29; fields = $urandom_range(1) ? $urandom_range(20) : $urandom_range(65535); end
      22: begin kind = 6'h2A; fields = $urandom_range(1); end
      23: begin kind = 6'h2B; fields = ($urandom_range(3, 5) << 1) | $urandom_range(1); end
      24: begin kind = 6'h2C; fields = ($urandom_range(3) << 1) | $urandom_range(1); end
      25: begin kind = 6'h2D; fields = ($urandom_range(3) << 1) | $urandom_range(1); end
      26: begin kind = 6'h2E; fields = $urandom_range(1) ? $urandom_range(8) : $urandom_range(127); end
      default: begin kind = 6'h2F; fields = $urandom_range(1); end
    endcase
    return element(kind, fields);
  endfunction

  task automatic random_row(int row_number);
    cabac_row_model model;
    logic [63:0] stream[$];
    logic [63:0] start_word;
    int ctus;
    int mismatches;
    int snapshots;
    bit send;
    tb_bin_t b;
    tb_bin_t reference[$];
    model = new();
    ctus = $urandom_range(1, 4);
    send = ctus >= 2 && $urandom_range(1);
    start_word = row_start($urandom_range(51), $urandom_range(2), 1, 0, send, row_number);
    model.start_row(start_word, '0);
    stream.push_back(start_word);
    for (int c = 0; c < ctus; c++) begin
      logic [15:0] depths;
      depths = 16'($urandom());
      stream.push_back(ctu_start(c, c > 0, $urandom_range(1), depths, 8'($urandom())));
      for (int k = $urandom_range(5, 60); k > 0; k--) begin
        if ($urandom_range(99) < 25) begin
          random_tu(stream);
        end
        else begin
          stream.push_back(random_element());
        end
      end
      stream.push_back(ctu_end(c == ctus - 1 && !send ? $urandom_range(1) : 0, c == ctus - 1));
    end
    for (int k = 1; k < stream.size(); k++) begin
      model.push(stream[k]);
    end
    foreach (stream[k]) begin
      words.push_back(stream[k]);
    end
    drain();
    foreach (model.bin_trace[k]) begin
      b.kind = model.bin_trace[k].kind;
      b.ctx = model.bin_trace[k].kind == BIN_REGULAR ? model.bin_trace[k].ctx
            : model.bin_trace[k].kind == BIN_BYPASS ? 8'd255 : 8'd254;
      b.val = model.bin_trace[k].val;
      reference.push_back(b);
    end
    mismatches = 0;
    foreach (received[k]) begin
      if (received[k].kind != 2'd3) begin
        expected.push_back(received[k]);
      end
    end
    if (expected.size() != reference.size()) begin
      $display("ERROR random row %0d: %0d bins, model %0d", row_number, expected.size(), reference.size());
      mismatches++;
    end
    for (int k = 0; k < expected.size() && k < reference.size(); k++) begin
      if (expected[k] != reference[k]) begin
        if (mismatches < 4) begin
          $display("ERROR random row %0d: bin %0d is kind %0d ctx %0d val %0d, model kind %0d ctx %0d val %0d",
                   row_number, k, expected[k].kind, expected[k].ctx, expected[k].val,
                   reference[k].kind, reference[k].ctx, reference[k].val);
        end
        mismatches++;
      end
    end
    snapshots = 0;
    foreach (received_markers[k]) begin
      if (received_markers[k][61:59] == 3'd2) begin
        snapshots++;
      end
    end
    if (snapshots != int'(model.snapshot_taken)) begin
      $display("ERROR random row %0d: %0d snapshot markers, model %0d", row_number, snapshots, model.snapshot_taken);
      mismatches++;
    end
    errors += mismatches;
    random_bins += reference.size();
    expected.delete();
    received.delete();
    received_markers.delete();
    received_entries.delete();
    expected_markers.delete();
  endtask

  initial begin
    int rows;
    int seed;
    errors = 0;
    bad_words = 0;
    random_bins = 0;
    cycle = 0;
    in_rate = 100;
    out_rate = 100;
    rows = 300;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("rows=%d", rows));
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    directed_ctu();
    directed_residual();
    throughput();

    // the same cases under random gaps and backpressure
    in_rate = 60;
    out_rate = 45;
    directed_ctu();
    directed_residual();

    for (int r = 0; r < rows; r++) begin
      in_rate = $urandom_range(30, 100);
      out_rate = $urandom_range(20, 100);
      random_row(r);
    end
    $display("random rows: %0d rows, %0d bins compared with the model", rows, random_bins);

    if (errors == 0) begin
      $display("PASS binarizer_unit_tb");
    end
    else begin
      $display("FAIL binarizer_unit_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
