module arith_coder
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_valid,
  output logic        q_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] q_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  ctx_rd_idx,
  input  logic [6:0]  ctx_rd_state,
  output logic        ctx_wr_en,
  output logic [7:0]  ctx_wr_idx,
  output logic [6:0]  ctx_wr_state,
  output logic        init_start,
  output logic [5:0]  init_qp,
  output logic [1:0]  init_type,
  input  logic        init_busy,
  output logic        load_req,
  output logic [11:0] load_tag,
  input  logic        load_done,
  output logic        take_req,
  output logic [7:0]  take_ctu,
  input  logic        take_ack,
  output logic        send_req,
  output logic [11:0] send_row,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_count,
  output logic [15:0] out_bytes,
  output logic        out_start,
  output logic [11:0] out_row,
  output logic        out_end,
  output logic        busy
);

  // per q: [5:0] rLPS[5:0], [8:6] (4 + q) - rLPS[7:6], [11:9] the same less 1,
  // [19:12] rLPS renormalized, [22:20] its renormalization shift
  localparam int ROW_Q = 23;
  localparam int ROW = 4 * ROW_Q;

  function automatic logic [ROW-1:0] lps_row(input logic [5:0] p_state);
    logic [7:0] lps;
    logic [8:0] value;
    logic [2:0] shift;
    logic [2:0] high;
    for (int q = 0; q < 4; q++) begin
      lps = range_lps(p_state, 2'(q));
      value = {1'b0, lps};
      shift = 3'd0;
      for (int step = 0; step < 8; step++) begin
        if (!value[8]) begin
          value = {value[7:0], 1'b0};
          shift = shift + 3'd1;
        end
      end
      high = 3'(4 + q) - {1'b0, lps[7:6]};
      lps_row[ROW_Q*q +: ROW_Q] = {shift, value[7:0], high - 3'd1, high, lps[5:0]};
    end
  endfunction

  // state 0: as read, 1: after an MPS, 2: after an LPS
  function automatic logic [64*ROW-1:0] row_table(input int transition);
    logic [5:0] p_state;
    for (int p = 0; p < 64; p++) begin
      if (transition == 1) begin
        p_state = next_state_mps(6'(p));
      end
      else if (transition == 2) begin
        p_state = next_state_lps(6'(p));
      end
      else begin
        p_state = 6'(p);
      end
      row_table[ROW*p +: ROW] = lps_row(p_state);
    end
  endfunction

  localparam logic [64*ROW-1:0] ROWS_READ = row_table(0);
  localparam logic [64*ROW-1:0] ROWS_AFTER_MPS = row_table(1);
  localparam logic [64*ROW-1:0] ROWS_AFTER_LPS = row_table(2);

  localparam logic [1:0] KIND_BINS = 2'd0;
  localparam logic [1:0] KIND_TERMINATE = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [2:0] MARKER_ROW = 3'd0;
  localparam logic [2:0] MARKER_CTU = 3'd1;
  localparam logic [2:0] MARKER_SNAPSHOT = 3'd2;

  typedef enum logic [2:0] {
    CODE,
    INIT_WAIT,
    LOAD_WAIT,
    ROW_BEGIN,
    TAKE_WAIT
  } control_t;

  control_t    control;
  logic        advance;
  logic        tail_idle;
  logic        bytes_idle;
  logic        low_idle;
  logic        chunk_valid;
  logic        chunk_start;
  logic        chunk_end;
  logic [10:0] chunk_bits;
  logic [3:0]  chunk_count;
  logic        head_marker;
  logic        head_codes;
  logic        accept;
  logic        marker_done;
  logic        inject_start;
  logic        snapshot_take;
  logic [11:0] row;
  logic [11:0] snapshot_row;

  // entry at the queue head
  logic [1:0]  head_kind;
  logic [2:0]  head_marker_kind;
  logic        head_regular;
  logic [7:0]  head_idx;
  logic [2:0]  head_bypass_count;
  logic [6:0]  head_state;
  logic        head_forward;

  // stage A1
  logic        a1_valid;
  logic        a1_start;
  logic        a1_regular;
  logic [7:0]  a1_idx;
  logic        a1_bin;
  logic        a1_forward;
  logic [6:0]  a1_read_state;
  logic [2:0]  a1_bypass_count;
  logic [3:0]  a1_bypass_bins;
  logic        a1_terminate;
  logic        a1_terminate_bin;
  logic        a1_flush;
  logic [6:0]  a1_state;
  logic [ROW-1:0] a1_rows;

  // stage A2
  logic        a2_valid;
  logic        a2_start;
  logic        a2_regular;
  logic [7:0]  a2_idx;
  logic [5:0]  a2_p_state;
  logic        a2_mps;
  logic        a2_is_mps;
  logic [ROW-1:0] a2_rows;
  logic [2:0]  a2_bypass_count;
  logic [3:0]  a2_bypass_value;
  logic        a2_terminate;
  logic        a2_terminate_bin;
  logic        a2_flush;
  logic [7:0]  range_low;
  logic [6:0]  a2_next_state;

  // stage A2 range update
  logic [1:0]  q;
  logic        borrow [4];
  logic [2:0]  high_clear [4];
  logic [2:0]  high_borrow [4];
  logic [7:0]  range_clear [4];
  logic [7:0]  range_borrow [4];
  logic [7:0]  range_hold;
  logic [7:0]  range_update;
  logic [5:0]  difference [4];
  logic [2:0]  high [4];
  logic [7:0]  mps_range [4];
  logic        mps_shift [4];
  logic [8:0]  mps_addend [4];
  logic        code_mps;
  logic [7:0]  lps_norm;
  logic [2:0]  lps_shift;
  logic [8:0]  range_terminate;
  logic [7:0]  range_other;
  logic [7:0]  range_next;
  logic [2:0]  renorm_shift;
  logic        low_add;
  logic [8:0]  low_addend;

  assign head_kind = q_data[63:62];
  assign head_marker_kind = q_data[61:59];
  assign head_marker = q_valid && (head_kind == KIND_MARKER);
  assign head_codes = q_valid && (head_kind != KIND_MARKER);
  assign head_regular = (head_kind == KIND_BINS) && q_data[61];
  assign head_idx = q_data[60:53];
  assign head_bypass_count = q_data[51] ? 3'd4 : {1'b0, q_data[50:49]};

  // the whole array read happens at the queue head, so the bin in A2, whose
  // write lands at the end of this cycle, is bypassed here and the bin in A1
  // is forwarded in A1
  assign ctx_rd_idx = head_idx;
  assign head_state = (a2_valid && a2_regular && (a2_idx == head_idx)) ? a2_next_state : ctx_rd_state;
  assign head_forward = a1_valid && a1_regular && (a1_idx == head_idx);

  assign accept = head_codes && (control == CODE) && advance;
  assign q_ready = accept || marker_done;

  // markers
  always_comb begin
    marker_done = 1'b0;
    inject_start = 1'b0;
    if (control == ROW_BEGIN) begin
      marker_done = advance;
      inject_start = advance;
    end
    else if (control == TAKE_WAIT) begin
      marker_done = take_ack;
    end
    else if ((control == CODE) && head_marker && (head_marker_kind != MARKER_ROW)
             && (head_marker_kind != MARKER_CTU) && (head_marker_kind != MARKER_SNAPSHOT)) begin
      marker_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CODE;
      init_start <= 1'b0;
      load_req <= 1'b0;
      take_req <= 1'b0;
      send_req <= 1'b0;
      snapshot_take <= 1'b0;
    end
    else begin
      init_start <= 1'b0;
      send_req <= 1'b0;
      case (control)
        CODE: begin
          if (head_marker && (head_marker_kind == MARKER_ROW) && !a1_valid && !a2_valid && tail_idle) begin
            if (q_data[50]) begin
              init_start <= 1'b1;
              control <= INIT_WAIT;
            end
            else begin
              load_req <= 1'b1;
              control <= LOAD_WAIT;
            end
          end
          else if (head_marker && ((head_marker_kind == MARKER_CTU) || (head_marker_kind == MARKER_SNAPSHOT))
                   && !a1_valid && !a2_valid) begin
            take_req <= 1'b1;
            snapshot_take <= (head_marker_kind == MARKER_SNAPSHOT);
            control <= TAKE_WAIT;
          end
        end
        // init_busy rises only in the cycle after the init_start pulse
        INIT_WAIT: begin
          if (!init_start && !init_busy) begin
            control <= ROW_BEGIN;
          end
        end
        LOAD_WAIT: begin
          if (load_done) begin
            load_req <= 1'b0;
            control <= ROW_BEGIN;
          end
        end
        ROW_BEGIN: begin
          if (advance) begin
            control <= CODE;
          end
        end
        TAKE_WAIT: begin
          if (take_ack) begin
            take_req <= 1'b0;
            send_req <= snapshot_take;
            control <= CODE;
          end
        end
        default: begin
          control <= CODE;
        end
      endcase
    end
  end

  // marker fields
  always_ff @(posedge clk) begin
    if ((control == CODE) && head_marker) begin
      if (head_marker_kind == MARKER_ROW) begin
        init_qp <= q_data[58:53];
        init_type <= q_data[52:51];
        row <= q_data[48:37];
        load_tag <= q_data[48:37] - 12'd1;
      end
      if (head_marker_kind == MARKER_CTU) begin
        take_ctu <= q_data[58:51];
      end
      if (head_marker_kind == MARKER_SNAPSHOT) begin
        take_ctu <= 8'd2;
        snapshot_row <= q_data[58:47];
      end
    end
  end

  assign send_row = snapshot_row;
  assign out_row = row;

  // stage A1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end
    else if (advance) begin
      a1_valid <= accept || inject_start;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a1_start <= inject_start;
      a1_regular <= accept && head_regular;
      a1_idx <= head_idx;
      a1_bin <= q_data[52];
      a1_forward <= head_forward && head_regular;
      a1_read_state <= head_state;
      a1_bypass_count <= (head_kind == KIND_BINS) ? head_bypass_count : 3'd0;
      a1_bypass_bins <= q_data[48:45];
      a1_terminate <= accept && (head_kind == KIND_TERMINATE);
      a1_terminate_bin <= q_data[61];
      a1_flush <= q_data[61] && q_data[60];
    end
  end

  // stage A1: state with forwarding, LPS rows of the state or of both successors
  always_comb begin
    if (a1_forward) begin
      a1_state = a2_next_state;
      if (a2_is_mps) begin
        a1_rows = ROWS_AFTER_MPS[ROW*a2_p_state +: ROW];
      end
      else begin
        a1_rows = ROWS_AFTER_LPS[ROW*a2_p_state +: ROW];
      end
    end
    else begin
      a1_state = a1_read_state;
      a1_rows = ROWS_READ[ROW*a1_read_state[6:1] +: ROW];
    end
  end

  // stage A2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end
    else if (advance) begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a2_start <= a1_start;
      a2_regular <= a1_regular;
      a2_idx <= a1_idx;
      a2_p_state <= a1_state[6:1];
      a2_mps <= a1_state[0];
      a2_is_mps <= (a1_bin == a1_state[0]);
      a2_rows <= a1_rows;
      a2_bypass_count <= a1_bypass_count;
      a2_bypass_value <= a1_bypass_bins >> (3'd4 - a1_bypass_count);
      a2_terminate <= a1_terminate;
      a2_terminate_bin <= a1_terminate_bin;
      a2_flush <= a1_flush;
    end
  end

  // state transition of the bin in A2
  always_comb begin
    if (a2_is_mps) begin
      a2_next_state = {next_state_mps(a2_p_state), a2_mps};
    end
    else begin
      a2_next_state = {next_state_lps(a2_p_state), a2_mps ^ (a2_p_state == 6'd0)};
    end
  end

  assign ctx_wr_en = a2_valid && a2_regular && advance;
  assign ctx_wr_idx = a2_idx;
  assign ctx_wr_state = a2_next_state;

  // stage A2: the range loop on range[7:0], bit 8 is always 1. Each q subtracts
  // only the six low bits, because A1 has the three high bits of range - rLPS
  // ready with and without the borrow.
  assign q = range_low[7:6];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high_clear[i] = a2_rows[ROW_Q*i+6 +: 3];
      high_borrow[i] = a2_rows[ROW_Q*i+9 +: 3];
      {borrow[i], difference[i]} = {1'b0, range_low[5:0]} - {1'b0, a2_rows[ROW_Q*i +: 6]};
      range_clear[i] = high_clear[i][2] ? {high_clear[i][1:0], difference[i]} : {high_clear[i][0], difference[i], 1'b0};
      range_borrow[i] = high_borrow[i][2] ? {high_borrow[i][1:0], difference[i]} : {high_borrow[i][0], difference[i], 1'b0};
      mps_range[i] = borrow[i] ? range_borrow[i] : range_clear[i];
      high[i] = borrow[i] ? high_borrow[i] : high_clear[i];
      mps_shift[i] = !high[i][2];
      mps_addend[i] = {high[i], difference[i]};
    end
  end

  assign lps_norm = a2_rows[ROW_Q*q+12 +: 8];
  assign lps_shift = a2_rows[ROW_Q*q+20 +: 3];
  assign range_terminate = {1'b1, range_low} - 9'd2;
  assign code_mps = a2_regular && a2_is_mps && !a2_start;

  always_comb begin
    range_other = range_low;
    renorm_shift = 3'd0;
    low_add = 1'b0;
    low_addend = range_terminate;
    if (a2_start) begin
      range_other = 8'hfe;
    end
    else if (a2_regular) begin
      low_addend = mps_addend[q];
      if (a2_is_mps) begin
        renorm_shift = {2'd0, mps_shift[q]};
      end
      else begin
        range_other = lps_norm;
        renorm_shift = lps_shift;
        low_add = 1'b1;
      end
    end
    else if (a2_terminate) begin
      if (a2_terminate_bin) begin
        range_other = 8'd0;
        renorm_shift = 3'd7;
        low_add = 1'b1;
      end
      else begin
        range_other = range_terminate[8] ? range_terminate[7:0] : {range_terminate[6:0], 1'b0};
        renorm_shift = {2'd0, !range_terminate[8]};
      end
    end
  end

  // the late MPS range passes one mux after q selects it
  assign range_next = code_mps ? mps_range[q] : range_other;
  assign range_hold = (advance && a2_valid) ? range_other : range_low;
  assign range_update = (advance && a2_valid && code_mps) ? mps_range[q] : range_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_low <= 8'hfe;
    end
    else begin
      range_low <= range_update;
    end
  end

  // stage A3, with the bypass product one stage ahead of it
  arith_coder_low u_low (
    .clk             (clk),
    .rst_n           (rst_n),
    .advance         (advance),
    .in_valid        (a2_valid),
    .in_start        (a2_start),
    .in_add          (low_add),
    .in_addend       (low_addend),
    .in_shift        ({1'b0, renorm_shift} + {1'b0, a2_bypass_count}),
    .in_range        ({1'b1, range_next}),
    .in_bypass_value (a2_bypass_value),
    .in_flush        (a2_flush && a2_terminate),
    .chunk_valid     (chunk_valid),
    .chunk_start     (chunk_start),
    .chunk_end       (chunk_end),
    .chunk_bits      (chunk_bits),
    .chunk_count     (chunk_count),
    .idle            (low_idle)
  );

  // stage A4: placement, byte cut, carries and the output register
  arith_coder_bytes u_bytes (
    .clk         (clk),
    .rst_n       (rst_n),
    .chunk_valid (chunk_valid),
    .chunk_start (chunk_start),
    .chunk_end   (chunk_end),
    .chunk_bits  (chunk_bits),
    .chunk_count (chunk_count),
    .advance     (advance),
    .idle        (bytes_idle),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_count   (out_count),
    .out_bytes   (out_bytes),
    .out_start   (out_start),
    .out_end     (out_end)
  );

  assign tail_idle = low_idle && bytes_idle;

  assign busy = (control != CODE) || a1_valid || a2_valid || !tail_idle || send_req;

endmodule
