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

  logic settled;
  logic all_idle;

  assign all_idle = &idle;

  // status from the partitions, one register stage along the spine
  // a partition holds nothing in reset and in the first cycle after it, but
  // its sts_idle reads 0 until the second, so idle reads 1 until then and a
  // start that waited through the reset is not refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
      idle <= 8'hff;
      done <= 8'd0;
      fail <= 40'd0;
    end
    else begin
      settled <= 1'b1;
      idle <= sts_idle | {8{~settled}};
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
