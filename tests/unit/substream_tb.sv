module substream_tb;

  localparam int SUBSTREAMS = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [1:0]  in_count = 2'd0;
  logic [15:0] in_bytes = 16'd0;
  logic        in_start = 1'b0;
  logic [11:0] in_row = 12'd0;
  logic        in_end = 1'b0;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_end;
  logic [11:0] word_row;
  logic [31:0] word_entry;
  logic        packer_busy;
  logic        send_valid;
  logic        send_ready = 1'b0;
  logic [31:0] send_data;
  logic        send_head;
  logic        send_last;
  logic        buffer_busy;
  logic [31:0] test_read_data [2];

  int errors = 0;
  int checks = 0;

  always #1 clk = ~clk;

  byte_packer u_byte_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_count   (in_count),
    .in_bytes   (in_bytes),
    .in_start   (in_start),
    .in_row     (in_row),
    .in_end     (in_end),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .word_end   (word_end),
    .word_row   (word_row),
    .word_entry (word_entry),
    .busy       (packer_busy)
  );

  sub_buffer u_sub_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_mode         (1'b0),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_bytes        (word_bytes),
    .word_end          (word_end),
    .word_row          (word_row),
    .word_entry        (word_entry),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_data         (send_data),
    .send_head         (send_head),
    .send_last         (send_last),
    .busy              (buffer_busy),
    .test_enable       (2'b00),
    .test_write_enable (1'b0),
    .test_address      (8'd0),
    .test_write_data   (32'd0),
    .test_read_data    (test_read_data)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  // expected substreams, written from the rule: 00 00 then a byte of 03 or less
  logic [7:0] sent [$];
  int         sent_length [$];
  int         sent_prevention [$];
  int         sent_row [$];

  function automatic int prevention_count(input int first, input int length);
    int run;
    int count;
    run = 0;
    count = 0;
    for (int k = first; k < first + length; k++) begin
      if (run >= 2 && sent[k] <= 8'd3) begin
        count++;
        run = (sent[k] == 8'd0) ? 1 : 0;
      end
      else begin
        run = (sent[k] == 8'd0) ? run + 1 : 0;
      end
    end
    return count;
  endfunction

  // byte source: zeros and small values, so that prevention patterns are common
  function automatic logic [7:0] random_byte();
    case ($urandom % 4)
      0, 1: return 8'd0;
      2: return 8'($urandom % 5);
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic send_beat(input logic [1:0] count, input logic [15:0] bytes, input bit start, input bit last,
                           input logic [11:0] row);
    in_valid = 1'b1;
    in_count = count;
    in_bytes = bytes;
    in_start = start;
    in_end = last;
    in_row = row;
    while (!in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    in_end = 1'b0;
  endtask

  // lengths around the block size and the prevention rule's corner cases
  task automatic send_substream(input int index);
    int length;
    int first;
    int position;
    logic [11:0] row;
    logic [7:0] value [2];
    int count;
    case (index % 8)
      0: length = 1;
      1: length = 1024;
      2: length = 1025;
      3: length = 2048;
      4: length = 2049;
      5: length = 3;
      default: length = 1 + ($urandom % 3000);
    endcase
    row = 12'(index * 8 + 3);
    first = sent.size();
    sent_row.push_back(int'(row));
    send_beat(2'd0, 16'd0, 1'b1, 1'b0, row);
    position = 0;
    while (position < length) begin
      count = 1 + ($urandom % 2);
      if (position + count > length) begin
        count = length - position;
      end
      for (int k = 0; k < 2; k++) begin
        value[k] = 8'd0;
        if (k < count) begin
          value[k] = (position + k == length - 1) ? 8'(1 + ($urandom % 255)) : random_byte();
          sent.push_back(value[k]);
        end
      end
      position += count;
      if ($urandom % 5 == 0) begin
        @(negedge clk);
      end
      send_beat(2'(count), {value[0], value[1]}, 1'b0, 1'b0, row);
    end
    sent_length.push_back(length);
    sent_prevention.push_back(prevention_count(first, length));
    send_beat(2'd0, 16'd0, 1'b0, 1'b1, row);
  endtask

  // block link: framing, data and the entry point
  int          block_beat = 0;
  logic        block_last_flag;
  logic [11:0] block_row;
  int          block_bytes;
  logic [31:0] block_entry;
  int          data_beats;
  int          received = 0;
  int          stream_length = 0;
  int          substreams = 0;
  int          blocks = 0;
  bit          hold = 1'b0;

  always @(negedge clk) begin
    send_ready = rst_n && !hold && (($urandom % 3) != 0);
    if (send_valid && send_ready) begin
      if (block_beat == 0) begin
        check(send_head, "block without a header");
        block_last_flag = send_data[31];
        block_row = send_data[30:19];
        block_bytes = int'(send_data[18:8]);
        check(block_bytes >= 1 && block_bytes <= 1024, $sformatf("block of %0d bytes", block_bytes));
        check(send_data[7:0] == 8'd0, "header low bits");
        block_beat = 1;
      end
      else if (block_beat == 1) begin
        check(send_head, "second header missing");
        block_entry = send_data;
        block_beat = 2;
        data_beats = 0;
      end
      else begin
        check(!send_head, "header flag on data");
        for (int k = 0; k < 4; k++) begin
          if (4 * data_beats + k < block_bytes) begin
            check(received < sent.size() && send_data[31 - 8 * k -: 8] == sent[received],
                  $sformatf("byte %0d of the stream differs", received));
            received++;
          end
          else begin
            check(send_data[31 - 8 * k -: 8] == 8'd0, "unused byte not 0");
          end
        end
        data_beats++;
        stream_length += 4 * data_beats >= block_bytes ? block_bytes - 4 * (data_beats - 1) : 4;
        check(send_last == (4 * data_beats >= block_bytes), "sub_last misplaced");
        if (send_last) begin
          blocks++;
          block_beat = 0;
          check(substreams < sent_row.size(), "block of an unknown substream");
          if (substreams < sent_row.size()) begin
            check(int'(block_row) == sent_row[substreams], "block row");
            if (block_last_flag) begin
              check(substreams < sent_length.size(), "last block before the substream ended");
              check(stream_length == sent_length[substreams], $sformatf("substream %0d of %0d bytes, sent %0d",
                    substreams, stream_length, sent_length[substreams]));
              check(block_entry == 32'(sent_length[substreams] + sent_prevention[substreams]),
                    $sformatf("entry point %0d, expected %0d + %0d", block_entry, sent_length[substreams],
                              sent_prevention[substreams]));
              substreams++;
              stream_length = 0;
            end
            else begin
              check(block_bytes == 1024, "a block that is not last is not full");
              check(block_entry == 32'd0, "entry point on a block that is not last");
            end
          end
        end
      end
    end
  end

  int prevention_total = 0;
  int waited;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // both halves fill while the link is shut, then the packer must stall
    hold = 1'b1;
    fork
      begin
        waited = 0;
        while (in_ready && waited < 5000) begin
          @(negedge clk);
          waited++;
        end
        check(!in_ready, "packer never stalls with the link shut");
        repeat (50) @(negedge clk);
        hold = 1'b0;
      end
    join_none
    for (int index = 0; index < SUBSTREAMS; index++) begin
      send_substream(index);
    end
    waited = 0;
    while ((substreams < SUBSTREAMS || packer_busy || buffer_busy) && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check(substreams == SUBSTREAMS, $sformatf("%0d substreams of %0d", substreams, SUBSTREAMS));
    check(received == sent.size(), "bytes missing");
    foreach (sent_prevention[k]) begin
      prevention_total += sent_prevention[k];
    end
    $display("%0d substreams, %0d blocks, %0d bytes, %0d prevention bytes", substreams, blocks, received,
             prevention_total);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "substream test failed");
    end
    $finish;
  end

endmodule
