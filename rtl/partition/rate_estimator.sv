module rate_estimator #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_hold,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [51:0]          req_data,
  input  logic                 req_copy,
  output logic [1:0]           copy_open,
  input  logic [23:0]          copy_seq,
  input  logic [15:0]          copy_ctu,
  output logic [8*LANES-1:0]   lane_rd_idx,
  output logic [LANES-1:0]     lane_rd_copy,
  input  logic [7*LANES-1:0]   lane_rd_state,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [55:0]          rsp_data,
  output logic                 bad_index,
  output logic                 busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  // a lane holds at most three closed candidates: one priced or in its
  // pipeline, two in its beat buffer
  localparam int ORDER_DEPTH = 3 * LANES;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH + 1);

  logic [LANE_BITS-1:0] lane_select;
  logic [LANES-1:0]     lane_beat;
  logic [LANES-1:0]     lane_space;
  logic [LANES-1:0]     lane_open;
  logic [1:0]           lane_copy_open [LANES];
  logic [LANES-1:0]     lane_result_valid;
  logic [LANES-1:0]     lane_taken;
  logic [LANES-1:0]     lane_bad;
  logic [55:0]          lane_result [LANES];
  logic                 accept;

  // close order: lane of each candidate whose last beat is in, oldest first
  logic [LANE_BITS-1:0]  order [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_count;
  logic [LANE_BITS-1:0]  head_lane;
  logic                  push;
  logic                  pop;

  assign lane_select = LANE_BITS'(req_data[51:40] % 12'(LANES));
  assign req_ready = !bist_hold && lane_space[lane_select];
  assign accept = req_valid && req_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_beat[lane] = accept && (lane_select == LANE_BITS'(lane));
    assign lane_taken[lane] = pop && (head_lane == LANE_BITS'(lane));

    rate_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .beat_valid   (lane_beat[lane]),
      .beat_data    (req_data),
      .beat_copy    (req_copy),
      .copy_seq     (copy_seq),
      .copy_ctu     (copy_ctu),
      .space        (lane_space[lane]),
      .open         (lane_open[lane]),
      .copy_open    (lane_copy_open[lane]),
      .rd_idx       (lane_rd_idx[8 * lane +: 8]),
      .rd_copy      (lane_rd_copy[lane]),
      .rd_state     (lane_rd_state[7 * lane +: 7]),
      .result_valid (lane_result_valid[lane]),
      .result_data  (lane_result[lane]),
      .result_taken (lane_taken[lane]),
      .bad_index    (lane_bad[lane])
    );
  end

  always_comb begin
    copy_open = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      copy_open = copy_open | lane_copy_open[lane];
    end
  end

  assign bad_index = lane_bad != '0;

  // results leave in the order in which the last beats came in
  assign push = accept && req_data[39];
  assign head_lane = order[0];
  assign rsp_valid = (order_count != '0) && lane_result_valid[head_lane];
  assign rsp_data = lane_result[head_lane];
  assign pop = rsp_valid && rsp_ready;

  // shift toward the head on a pop, write behind the last entry on a push
  for (genvar k = 0; k < ORDER_DEPTH; k++) begin : g_order
    logic [LANE_BITS-1:0] behind;

    if (k < ORDER_DEPTH - 1) begin : g_inner
      assign behind = order[k+1];
    end
    else begin : g_tail
      assign behind = order[k];
    end

    always_ff @(posedge clk) begin
      if (push && (order_count == ORDER_BITS'(k + int'(pop)))) begin
        order[k] <= lane_select;
      end
      else if (pop) begin
        order[k] <= behind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
    end
    else begin
      order_count <= order_count + ORDER_BITS'(push) - ORDER_BITS'(pop);
    end
  end

  assign busy = (lane_open != '0) || (order_count != '0);

endmodule
