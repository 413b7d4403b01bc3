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
  input  logic                 est_hold,
  output logic                 est_idle,
  input  logic [11:0]          shadow_seq,
  input  logic [7:0]           shadow_ctu,
  output logic [8*LANES-1:0]   lane_rd_idx,
  input  logic [7*LANES-1:0]   lane_rd_state,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [55:0]          rsp_data,
  output logic                 bad_index,
  output logic                 busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ORDER_BITS = $clog2(LANES + 1);

  logic [LANE_BITS-1:0] lane_select;
  logic [LANES-1:0]     lane_beat;
  logic [LANES-1:0]     lane_space;
  logic [LANES-1:0]     lane_request_open;
  logic [LANES-1:0]     lane_open;
  logic [LANES-1:0]     lane_closed;
  logic [LANES-1:0]     lane_result_valid;
  logic [LANES-1:0]     lane_taken;
  logic [LANES-1:0]     lane_bad;
  logic [55:0]          lane_result [LANES];
  logic                 accept;

  // close order: one mask of closing lanes per cycle with a close
  logic [LANES-1:0]     order [LANES];
  logic [LANE_BITS-1:0] order_write;
  logic [LANE_BITS-1:0] order_read;
  logic [ORDER_BITS-1:0] order_count;
  logic [LANES-1:0]     order_head;
  logic [LANES-1:0]     order_pick;
  logic [LANES-1:0]     order_rest;
  logic [LANE_BITS-1:0] pick_lane;
  logic                 take;
  logic                 push;
  logic                 pop;

  // a first beat waits while a retake is asked
  assign lane_select = LANE_BITS'(req_data[51:40] % 12'(LANES));
  assign req_ready = !bist_hold && lane_space[lane_select] && (lane_request_open[lane_select] || !est_hold);
  assign accept = req_valid && req_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_beat[lane] = accept && (lane_select == LANE_BITS'(lane));
    assign lane_taken[lane] = take && order_pick[lane];

    rate_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .beat_valid   (lane_beat[lane]),
      .beat_data    (req_data),
      .shadow_seq   (shadow_seq),
      .shadow_ctu   (shadow_ctu),
      .space        (lane_space[lane]),
      .request_open (lane_request_open[lane]),
      .open         (lane_open[lane]),
      .rd_idx       (lane_rd_idx[8 * lane +: 8]),
      .rd_state     (lane_rd_state[7 * lane +: 7]),
      .closed       (lane_closed[lane]),
      .result_valid (lane_result_valid[lane]),
      .result_data  (lane_result[lane]),
      .result_taken (lane_taken[lane]),
      .bad_index    (lane_bad[lane])
    );
  end

  assign est_idle = lane_open == '0;
  assign bad_index = lane_bad != '0;

  // lowest lane of the oldest close goes first
  assign order_head = order[order_read];
  assign order_pick = order_head & (~order_head + LANES'(1));
  assign order_rest = order_head & ~order_pick;

  always_comb begin
    pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (order_head[lane]) begin
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  assign rsp_valid = order_count != '0;
  assign rsp_data = lane_result[pick_lane];
  assign take = rsp_valid && rsp_ready;
  assign push = lane_closed != '0;
  assign pop = take && (order_rest == '0);

  always_ff @(posedge clk) begin
    if (take && !pop) begin
      order[order_read] <= order_rest;
    end
    if (push) begin
      order[order_write] <= lane_closed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end
    else begin
      if (push) begin
        order_write <= (order_write == LANE_BITS'(LANES - 1)) ? '0 : order_write + 1'b1;
      end
      if (pop) begin
        order_read <= (order_read == LANE_BITS'(LANES - 1)) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count + ORDER_BITS'(push) - ORDER_BITS'(pop);
    end
  end

  assign busy = !est_idle || rsp_valid || (lane_result_valid != '0);

endmodule
