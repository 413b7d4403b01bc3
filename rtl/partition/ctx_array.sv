module ctx_array
  import cabac_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         rd_idx,
  output logic [6:0]         rd_state,
  input  logic               wr_en,
  input  logic [7:0]         wr_idx,
  input  logic [6:0]         wr_state,
  input  logic               init_start,
  input  logic [5:0]         init_qp,
  input  logic [1:0]         init_type,
  output logic               init_busy,
  input  logic               load_en,
  input  logic [5:0]         load_word_idx,
  input  logic [27:0]        load_word,
  input  logic               shadow_take,
  input  logic               current_copy,
  input  logic [8*LANES-1:0] lane_rd_idx,
  input  logic [LANES-1:0]   lane_rd_copy,
  output logic [7*LANES-1:0] lane_rd_state,
  input  logic [5:0]         snap_rd_word_idx,
  output logic [27:0]        snap_rd_word
);

  localparam int WORDS = (NUM_CTX + 3) / 4;
  localparam int LANE_GROUPS = (NUM_CTX + 31) / 32;

  logic [6:0]   live [NUM_CTX];
  logic [6:0]   shadow [2][NUM_CTX];
  logic [6:0]   shadow_zero [NUM_CTX];
  logic [6:0]   shadow_one [NUM_CTX];
  logic [1:0]   shadow_clk;
  logic         init_write;
  logic [3:0]   init_group;
  logic [111:0] init_states;

  ctx_array_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_start   (init_start),
    .init_qp      (init_qp),
    .init_type    (init_type),
    .init_busy    (init_busy),
    .write_en     (init_write),
    .write_group  (init_group),
    .write_states (init_states)
  );

  // live states: table init, snapshot load and the coder's write never overlap
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < NUM_CTX; ctx++) begin
      if (init_write && (init_group == 4'(ctx / 16))) begin
        live[ctx] <= init_states[7*(ctx % 16) +: 7];
      end
      else if (load_en && (load_word_idx == 6'(ctx / 4))) begin
        live[ctx] <= load_word[7*(ctx % 4) +: 7];
      end
      else if (wr_en && (wr_idx == 8'(ctx))) begin
        live[ctx] <= wr_state;
      end
    end
  end

  assign rd_state = (rd_idx < 8'(NUM_CTX)) ? live[rd_idx] : 7'd0;

  // two shadow copies, each behind its own clock gate; a retake loads the one
  // that is not current
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_take && (current_copy != 1'(copy))),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[copy])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    shadow_zero <= live;
  end

  always_ff @(posedge shadow_clk[1]) begin
    shadow_one <= live;
  end

  assign shadow[0] = shadow_zero;
  assign shadow[1] = shadow_one;

  // lane reads: 32:1 within each group, then the group, both registered
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] idx;
    logic       copy;
    logic [6:0] group_state [LANE_GROUPS];
    logic [2:0] group;
    logic [6:0] state;

    assign idx = lane_rd_idx[8*lane +: 8];
    assign copy = lane_rd_copy[lane];

    always_ff @(posedge clk) begin
      group <= idx[7:5];
      for (int g = 0; g < LANE_GROUPS; g++) begin
        if (32 * g + int'(idx[4:0]) < NUM_CTX) begin
          group_state[g] <= shadow[copy][32*g + int'(idx[4:0])];
        end
        else begin
          group_state[g] <= 7'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (int'(group) < LANE_GROUPS) begin
        state <= group_state[group];
      end
      else begin
        state <= 7'd0;
      end
    end

    assign lane_rd_state[7*lane +: 7] = state;
  end

  // snapshot word read from the copy of the latest retake, slot 151 reads 0
  always_ff @(posedge clk) begin
    snap_rd_word <= 28'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (snap_rd_word_idx == 6'(w)) begin
        for (int k = 0; k < 4; k++) begin
          if (4 * w + k < NUM_CTX) begin
            snap_rd_word[7*k +: 7] <= shadow[current_copy][4*w+k];
          end
        end
      end
    end
  end

endmodule
