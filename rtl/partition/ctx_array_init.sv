module ctx_array_init
  import cabac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_start,
  input  logic [5:0]   init_qp,
  input  logic [1:0]   init_type,
  output logic         init_busy,
  output logic         write_en,
  output logic [3:0]   write_group,
  output logic [111:0] write_states
);

  localparam int GROUPS = (NUM_CTX + 15) / 16;

  // initValue of every context for the three initialization types, 8 bits each
  function automatic logic [3*16*GROUPS*8-1:0] value_table();
    value_table = '0;
    for (int t = 0; t < 3; t++) begin
      for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
        value_table[8*(16*GROUPS*t + ctx) +: 8] = init_value(2'(t), 8'(ctx));
      end
    end
  endfunction

  localparam logic [3*16*GROUPS*8-1:0] VALUES = value_table();

  logic               issuing;
  logic [3:0]         issue_group;
  logic [5:0]         qp;
  logic [1:0]         type_index;
  logic [8:0]         qp_times_5;
  logic signed [13:0] qp_bias;

  logic               value_valid;
  logic [3:0]         value_group;
  logic [127:0]       values;

  logic               sum_valid;
  logic [3:0]         sum_group;
  logic signed [13:0] sums [16];

  // issue one group of 16 contexts a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_group <= 4'd0;
    end
    else if (init_start) begin
      issuing <= 1'b1;
      issue_group <= 4'd0;
    end
    else if (issuing) begin
      issue_group <= issue_group + 4'd1;
      if (issue_group == 4'(GROUPS - 1)) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      qp <= (init_qp > 6'd51) ? 6'd51 : init_qp;
      type_index <= (init_type == 2'd3) ? 2'd0 : init_type;
    end
  end

  // (m * qp) >> 4 + n = (slope * 5qp - 45qp + 16n) >> 4, with 16n = 128 * offset - 256
  always_ff @(posedge clk) begin
    qp_times_5 <= {3'd0, qp} * 9'd5;
    qp_bias <= -14'sd256 - $signed({2'd0, {6'd0, qp} * 12'd45});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end
    else begin
      value_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    value_group <= issue_group;
    values <= VALUES[8*(16*GROUPS*type_index + 16*issue_group) +: 128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_group <= value_group;
    for (int j = 0; j < 16; j++) begin
      sums[j] <= $signed({1'b0, {9'd0, values[8*j+4 +: 4]} * {4'd0, qp_times_5}})
                 + $signed({3'd0, values[8*j +: 4], 7'd0})
                 + qp_bias;
    end
  end

  // ITU-T H.265, clause 9.3.2.2: clip to 1..126, then {pStateIdx, valMps}
  always_comb begin
    logic signed [9:0] pre;
    for (int j = 0; j < 16; j++) begin
      pre = sums[j][13:4];
      if (pre < 10'sd1) begin
        write_states[7*j +: 7] = {6'd62, 1'b0};
      end
      else if (pre > 10'sd126) begin
        write_states[7*j +: 7] = {6'd62, 1'b1};
      end
      else if (pre[6]) begin
        write_states[7*j +: 7] = {pre[5:0], 1'b1};
      end
      else begin
        write_states[7*j +: 7] = {~pre[5:0], 1'b0};
      end
    end
  end

  assign write_en = sum_valid;
  assign write_group = sum_group;
  assign init_busy = issuing || value_valid || sum_valid;

endmodule
