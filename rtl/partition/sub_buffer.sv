module sub_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic [2:0]  word_bytes,
  input  logic        word_end,
  input  logic [11:0] word_row,
  input  logic [31:0] word_entry,
  output logic        send_valid,
  input  logic        send_ready,
  output logic [31:0] send_data,
  output logic        send_head,
  output logic        send_last,
  output logic        busy,
  input  logic [1:0]  test_enable,
  input  logic        test_write_enable,
  input  logic [7:0]  test_address,
  input  logic [31:0] test_write_data,
  output logic [31:0] test_read_data [2]
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_HEAD0 = 2'd1;
  localparam logic [1:0] PHASE_HEAD1 = 2'd2;
  localparam logic [1:0] PHASE_DATA = 2'd3;

  // fill side
  logic        fill_half;
  logic [8:0]  fill_words;
  logic [10:0] fill_bytes;
  logic        closed [2];
  logic        block_last [2];
  logic [10:0] block_bytes [2];
  logic [7:0]  block_last_address [2];
  logic [11:0] block_row [2];
  logic [31:0] block_entry [2];

  logic        fill_half_next;
  logic [8:0]  fill_words_next;
  logic [10:0] fill_bytes_next;
  logic        closed_next [2];
  logic        ready_next;
  logic        word_present;
  logic        fill_full;
  logic        target_half;
  logic        write;
  logic [7:0]  write_address;
  logic [8:0]  words_after;
  logic [10:0] bytes_after;

  // send side
  logic [1:0]  phase;
  logic        send_half;
  logic [7:0]  send_address;
  logic        issue;
  logic        issue_read [2];
  logic        in_flight;
  logic        in_flight_read;
  logic        in_flight_half;
  logic        in_flight_head;
  logic        in_flight_last;
  logic [31:0] in_flight_header;
  logic [31:0] read_data [2];
  logic [33:0] fifo [3];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_count;
  logic        pop;

  assign word_present = word_bytes != 3'd0;
  assign fill_full = fill_words[8];
  assign target_half = (word_present && fill_full) ? ~fill_half : fill_half;
  assign write = word_valid & word_ready & word_present;
  assign write_address = fill_full ? 8'd0 : fill_words[7:0];

  always_comb begin
    if (word_present && fill_full) begin
      words_after = 9'd1;
      bytes_after = {8'd0, word_bytes};
    end
    else begin
      words_after = fill_words + {8'd0, word_present};
      bytes_after = fill_bytes + {8'd0, word_bytes};
    end
  end

  // halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        write_here;
    logic        macro_enable;
    logic [7:0]  macro_address;

    assign write_here = write && (target_half == half[0]);
    assign issue_read[half] = issue && (phase == PHASE_DATA) && (send_half == half[0]);
    assign macro_enable = write_here | issue_read[half];
    assign macro_address = write_here ? write_address : send_address;

    mem_sub_256x32 u_memory (
      .clk               (clk),
      .bist_mode         (bist_mode),
      .enable            (macro_enable),
      .write_enable      (write_here),
      .address           (macro_address),
      .write_data        (word_data),
      .test_enable       (test_enable[half]),
      .test_write_enable (test_write_enable),
      .test_address      (test_address),
      .test_write_data   (test_write_data),
      .read_data         (read_data[half])
    );

    assign test_read_data[half] = read_data[half];
  end

  // fill state, and a registered ready that holds for any write in the next cycle
  always_comb begin
    fill_half_next = fill_half;
    fill_words_next = fill_words;
    fill_bytes_next = fill_bytes;
    closed_next[0] = closed[0];
    closed_next[1] = closed[1];
    if (word_valid && word_ready) begin
      if (word_present && fill_full) begin
        closed_next[fill_half] = 1'b1;
      end
      if (word_end) begin
        closed_next[target_half] = 1'b1;
        fill_half_next = ~target_half;
        fill_words_next = 9'd0;
        fill_bytes_next = 11'd0;
      end
      else if (word_present) begin
        fill_half_next = target_half;
        fill_words_next = words_after;
        fill_bytes_next = bytes_after;
      end
    end
    if (issue_read[0] && (send_address == block_last_address[0])) begin
      closed_next[0] = 1'b0;
    end
    if (issue_read[1] && (send_address == block_last_address[1])) begin
      closed_next[1] = 1'b0;
    end
    ready_next = fill_words_next[8] ? !closed_next[~fill_half_next] : !closed_next[fill_half_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_words <= 9'd0;
      fill_bytes <= 11'd0;
      closed[0] <= 1'b0;
      closed[1] <= 1'b0;
      word_ready <= 1'b0;
    end
    else begin
      fill_half <= fill_half_next;
      fill_words <= fill_words_next;
      fill_bytes <= fill_bytes_next;
      closed[0] <= closed_next[0];
      closed[1] <= closed_next[1];
      word_ready <= ready_next;
    end
  end

  // block headers, taken when a half closes
  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      if (word_present && fill_full) begin
        block_last[fill_half] <= 1'b0;
        block_bytes[fill_half] <= fill_bytes;
        block_last_address[fill_half] <= 8'd255;
        block_row[fill_half] <= word_row;
        block_entry[fill_half] <= 32'd0;
      end
      if (word_end) begin
        block_last[target_half] <= 1'b1;
        block_bytes[target_half] <= bytes_after;
        block_last_address[target_half] <= words_after[7:0] - 8'd1;
        block_row[target_half] <= word_row;
        block_entry[target_half] <= word_entry;
      end
    end
  end

  // block sender: two header beats, then the data words
  assign issue = (phase != PHASE_IDLE) && (({1'b0, fifo_count} + {2'b00, in_flight}) < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      send_half <= 1'b0;
      send_address <= 8'd0;
      in_flight <= 1'b0;
    end
    else begin
      in_flight <= issue;
      case (phase)
        PHASE_IDLE: begin
          if (closed[send_half]) begin
            phase <= PHASE_HEAD0;
          end
        end
        PHASE_HEAD0: begin
          if (issue) begin
            phase <= PHASE_HEAD1;
          end
        end
        PHASE_HEAD1: begin
          if (issue) begin
            phase <= PHASE_DATA;
            send_address <= 8'd0;
          end
        end
        default: begin
          if (issue) begin
            send_address <= send_address + 8'd1;
            if (send_address == block_last_address[send_half]) begin
              phase <= PHASE_IDLE;
              send_half <= ~send_half;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      in_flight_read <= phase == PHASE_DATA;
      in_flight_half <= send_half;
      in_flight_head <= phase != PHASE_DATA;
      in_flight_last <= (phase == PHASE_DATA) && (send_address == block_last_address[send_half]);
      if (phase == PHASE_HEAD0) begin
        in_flight_header <= {block_last[send_half], block_row[send_half], block_bytes[send_half], 8'd0};
      end
      else begin
        in_flight_header <= block_last[send_half] ? block_entry[send_half] : 32'd0;
      end
    end
  end

  // prefetch queue, three deep so that the one-cycle read keeps the link full
  assign send_valid = fifo_count != 2'd0;
  assign pop = send_valid & send_ready;
  assign send_data = fifo[fifo_read][31:0];
  assign send_head = fifo[fifo_read][32];
  assign send_last = fifo[fifo_read][33];

  always_ff @(posedge clk) begin
    if (in_flight) begin
      fifo[fifo_write] <= {in_flight_last, in_flight_head, in_flight_read ? read_data[in_flight_half] : in_flight_header};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 2'd0;
    end
    else begin
      if (in_flight) begin
        fifo_write <= (fifo_write == 2'd2) ? 2'd0 : fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= (fifo_read == 2'd2) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, in_flight} - {1'b0, pop};
    end
  end

  assign busy = (fill_words != 9'd0) || closed[0] || closed[1] || (phase != PHASE_IDLE) || in_flight || send_valid;

endmodule
