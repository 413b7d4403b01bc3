module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic [7:0]  sts_idle,
  input  logic [7:0]  bist_done,
  input  logic [39:0] bist_fail,
  output logic [7:0]  bist_start,
  output logic [7:0]  idle,
  output logic [7:0]  done,
  output logic [39:0] fail,
  output logic        refused
);

  logic all_idle;

  assign all_idle = &idle;

  // status from the partitions, one register stage along the spine
  // idle reads 0 in reset and until the partitions' sts_idle has left its own
  // reset, so a start request that waited through rst_n is refused before it
  // can reach a partition that still ignores bist_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 8'd0;
      done <= 8'd0;
      fail <= 40'd0;
    end
    else begin
      idle <= sts_idle;
      done <= bist_done;
      fail <= bist_fail;
    end
  end

  // start pulse, one copy beside each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 8'd0;
      refused <= 1'b0;
    end
    else begin
      bist_start <= {8{start_request & all_idle}};
      if (start_request) begin
        refused <= ~all_idle;
      end
    end
  end

endmodule
