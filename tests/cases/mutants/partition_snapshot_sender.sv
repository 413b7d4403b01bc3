// the partition behind a snapshot sender that keeps the credit rule: one credit
// after reset, one more with each snap_in_credit pulse, one spent at the first
// word of each 38-word move; words that the rule forbids are held back
module partition_snapshot_sender #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [63:0] syn_data,
  input  logic        rate_req_valid,
  output logic        rate_req_ready,
  input  logic [63:0] rate_req_data,
  output logic        rate_rsp_valid,
  input  logic        rate_rsp_ready,
  output logic [55:0] rate_rsp_data,
  output logic        sub_valid,
  input  logic        sub_ready,
  output logic [31:0] sub_data,
  output logic        sub_head,
  output logic        sub_last,
  output logic        snap_out_valid,
  output logic [27:0] snap_out_data,
  output logic [11:0] snap_out_row,
  input  logic        snap_out_credit,
  input  logic        snap_in_valid,
  input  logic [27:0] snap_in_data,
  input  logic [11:0] snap_in_row,
  output logic        snap_in_credit,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        sts_idle,
  output logic [2:0]  sts_error
);

  logic [1:0] credits;
  logic [5:0] words;
  logic       sent;

  assign sent = snap_in_valid && ((words != 6'd0) || (credits != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd1;
      words <= 6'd0;
    end
    else begin
      credits <= credits + {1'b0, snap_in_credit} - {1'b0, sent && (words == 6'd0)};
      if (sent) begin
        words <= (words == 6'd37) ? 6'd0 : words + 6'd1;
      end
    end
  end

  cabac_partition #(
    .LANES (LANES)
  ) u_partition (
    .clk             (clk),
    .rst_n           (rst_n),
    .syn_valid       (syn_valid),
    .syn_ready       (syn_ready),
    .syn_data        (syn_data),
    .rate_req_valid  (rate_req_valid),
    .rate_req_ready  (rate_req_ready),
    .rate_req_data   (rate_req_data),
    .rate_rsp_valid  (rate_rsp_valid),
    .rate_rsp_ready  (rate_rsp_ready),
    .rate_rsp_data   (rate_rsp_data),
    .sub_valid       (sub_valid),
    .sub_ready       (sub_ready),
    .sub_data        (sub_data),
    .sub_head        (sub_head),
    .sub_last        (sub_last),
    .snap_out_valid  (snap_out_valid),
    .snap_out_data   (snap_out_data),
    .snap_out_row    (snap_out_row),
    .snap_out_credit (snap_out_credit),
    .snap_in_valid   (sent),
    .snap_in_data    (snap_in_data),
    .snap_in_row     (snap_in_row),
    .snap_in_credit  (snap_in_credit),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sts_idle        (sts_idle),
    .sts_error       (sts_error)
  );

endmodule
