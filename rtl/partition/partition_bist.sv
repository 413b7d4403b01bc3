module partition_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        idle,
  input  logic        idle_q,
  output logic        frozen,
  output logic        running,
  output logic        bist_mode,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic [4:0]  test_enable,
  output logic        test_write_enable,
  output logic [7:0]  test_address,
  output logic [63:0] test_write_data,
  input  logic [27:0] read_snap_out,
  input  logic [27:0] read_snap_in,
  input  logic [63:0] read_queue,
  input  logic [31:0] read_sub0,
  input  logic [31:0] read_sub1
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_FREEZE = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  logic        out_of_reset;
  logic        start_q;
  logic [2:0]  state;
  logic [1:0]  freeze_count;

  // march C-: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  logic [2:0]  macro;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic [7:0]  last_address;
  logic        has_read;
  logic        has_write;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        issue_write;
  logic        issue_read;
  logic        element_end;
  logic        last_step;
  logic [7:0]  next_start;

  logic        check_valid;
  logic        check_value;
  logic [2:0]  check_macro;
  logic [63:0] check_data;
  logic [63:0] check_mask;

  // a start counts only from the second cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
      start_q <= 1'b0;
    end
    else begin
      out_of_reset <= 1'b1;
      start_q <= bist_start && out_of_reset;
    end
  end

  // the link readies drop before the idle check, so no beat slips in behind it
  assign frozen = start_q || (state != STATE_IDLE);
  assign running = (state == STATE_RUN) || (state == STATE_DRAIN);
  assign bist_mode = (state == STATE_RUN) || (state == STATE_DRAIN) || (state == STATE_DONE);

  always_comb begin
    case (macro)
      3'd0: last_address = 8'd63;
      3'd1: last_address = 8'd63;
      3'd2: last_address = 8'd127;
      default: last_address = 8'd255;
    endcase
  end

  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign issue_read = (state == STATE_RUN) && has_read && !write_phase;
  assign issue_write = (state == STATE_RUN) && has_write && (write_phase || !has_read);
  assign element_end = descending ? (address == 8'd0) : (address == last_address);
  assign last_step = element_end && (element == 3'd5) && (macro == 3'd4);
  assign next_start = ((element == 3'd2) || (element == 3'd3)) ? last_address : 8'd0;

  assign test_enable = (issue_read || issue_write) ? (5'd1 << macro) : 5'd0;
  assign test_write_enable = issue_write;
  assign test_address = address;
  assign test_write_data = {64{write_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      freeze_count <= 2'd0;
      macro <= 3'd0;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (start_q) begin
            state <= STATE_FREEZE;
            freeze_count <= 2'd0;
          end
        end
        STATE_FREEZE: begin
          freeze_count <= freeze_count + 2'd1;
          if (freeze_count == 2'd2) begin
            state <= (idle && idle_q) ? STATE_RUN : STATE_IDLE;
          end
        end
        STATE_RUN: begin
          if (issue_read && has_write) begin
            write_phase <= 1'b1;
          end
          else begin
            write_phase <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
            else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_start;
            end
            else begin
              element <= 3'd0;
              address <= 8'd0;
              macro <= macro + 3'd1;
              if (last_step) begin
                state <= STATE_DRAIN;
              end
            end
          end
        end
        STATE_DRAIN: begin
          state <= STATE_DONE;
        end
        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  // compare one cycle after the read
  always_comb begin
    case (check_macro)
      3'd0: check_data = {36'd0, read_snap_out};
      3'd1: check_data = {36'd0, read_snap_in};
      3'd2: check_data = read_queue;
      3'd3: check_data = {32'd0, read_sub0};
      default: check_data = {32'd0, read_sub1};
    endcase
    case (check_macro)
      3'd0: check_mask = {36'd0, {28{1'b1}}};
      3'd1: check_mask = {36'd0, {28{1'b1}}};
      3'd2: check_mask = {64{1'b1}};
      default: check_mask = {32'd0, {32{1'b1}}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 5'd0;
    end
    else begin
      check_valid <= issue_read;
      if (check_valid && (((check_data ^ {64{check_value}}) & check_mask) != 64'd0)) begin
        bist_fail[check_macro] <= 1'b1;
      end
      if (state == STATE_DONE) begin
        bist_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_value;
    check_macro <= macro;
  end

endmodule
