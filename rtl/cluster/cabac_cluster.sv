module cabac_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [7:0]   syn_valid,
  output logic [7:0]   syn_ready,
  input  logic [511:0] syn_data,
  input  logic [7:0]   rate_req_valid,
  output logic [7:0]   rate_req_ready,
  input  logic [511:0] rate_req_data,
  output logic [7:0]   rate_rsp_valid,
  input  logic [7:0]   rate_rsp_ready,
  output logic [447:0] rate_rsp_data,
  output logic         bs_valid,
  input  logic         bs_ready,
  output logic [127:0] bs_data,
  output logic         bs_head,
  output logic         bs_last,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int WEST = 8;
  localparam int EAST = 9;

  logic         core_reset_n;
  logic         port_reset_n;
  logic [9:0]   reset_copy_n;

  logic [7:0]   sub_valid;
  logic [7:0]   sub_ready;
  logic [255:0] sub_data;
  logic [7:0]   sub_head;
  logic [7:0]   sub_last;
  logic         block_sent;

  logic [7:0]   snap_out_valid;
  logic [27:0]  snap_out_data [8];
  logic [11:0]  snap_out_row [8];
  logic [7:0]   snap_out_credit;
  logic [7:0]   snap_in_valid;
  logic [27:0]  snap_in_data [8];
  logic [11:0]  snap_in_row [8];
  logic [7:0]   snap_in_credit;
  logic [95:0]  row_tag;
  logic [7:0]   row_seen;

  logic [7:0]   bist_start;
  logic [7:0]   bist_done;
  logic [39:0]  bist_fail;
  logic [7:0]   sts_idle;
  logic [23:0]  sts_error;
  logic [63:0]  partition_scan_out;

  logic         access;
  logic         access_write;
  logic [5:0]   access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  read_data;
  logic         start_request;
  logic [7:0]   idle;
  logic [7:0]   done;
  logic [39:0]  fail;
  logic         refused;

  // each top chain runs through four partition chains; layout adds the top's own flops
  // ahead of the scan outputs, and chain 16 holds only the register port's flops
  for (genvar c = 0; c < 16; c++) begin : g_scan_out
    assign scan_out[c] = partition_scan_out[4*c+3];
  end
  assign scan_out[16] = 1'b0;

  // resets
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (port_reset_n)
  );

  reset_tree #(
    .COPIES (10)
  ) u_reset_tree (
    .clk         (clk),
    .reset_in_n  (core_reset_n),
    .reset_out_n (reset_copy_n)
  );

  // partitions and the snapshot ring
  for (genvar p = 0; p < 8; p++) begin : g_partition
    localparam int NEXT = (p + 1) % 8;

    cabac_partition u_partition (
      .clk             (clk),
      .rst_n           (reset_copy_n[p]),
      .syn_valid       (syn_valid[p]),
      .syn_ready       (syn_ready[p]),
      .syn_data        (syn_data[64*p+63:64*p]),
      .rate_req_valid  (rate_req_valid[p]),
      .rate_req_ready  (rate_req_ready[p]),
      .rate_req_data   (rate_req_data[64*p+63:64*p]),
      .rate_rsp_valid  (rate_rsp_valid[p]),
      .rate_rsp_ready  (rate_rsp_ready[p]),
      .rate_rsp_data   (rate_rsp_data[56*p+55:56*p]),
      .sub_valid       (sub_valid[p]),
      .sub_ready       (sub_ready[p]),
      .sub_data        (sub_data[32*p+31:32*p]),
      .sub_head        (sub_head[p]),
      .sub_last        (sub_last[p]),
      .snap_out_valid  (snap_out_valid[p]),
      .snap_out_data   (snap_out_data[p]),
      .snap_out_row    (snap_out_row[p]),
      .snap_out_credit (snap_out_credit[p]),
      .snap_in_valid   (snap_in_valid[p]),
      .snap_in_data    (snap_in_data[p]),
      .snap_in_row     (snap_in_row[p]),
      .snap_in_credit  (snap_in_credit[p]),
      .bist_start      (bist_start[p]),
      .bist_done       (bist_done[p]),
      .bist_fail       (bist_fail[5*p+4:5*p]),
      .scan_en         (scan_en),
      .scan_in         ({partition_scan_out[8*p+6:8*p+4], scan_in[2*p+1],
                          partition_scan_out[8*p+2:8*p], scan_in[2*p]}),
      .scan_out        (partition_scan_out[8*p+7:8*p]),
      .sts_idle        (sts_idle[p]),
      .sts_error       (sts_error[3*p+2:3*p])
    );

    snap_relay u_relay (
      .clk        (clk),
      .rst_n      (reset_copy_n[p]),
      .in_valid   (snap_out_valid[p]),
      .in_data    (snap_out_data[p]),
      .in_row     (snap_out_row[p]),
      .in_credit  (snap_out_credit[p]),
      .out_valid  (snap_in_valid[NEXT]),
      .out_data   (snap_in_data[NEXT]),
      .out_row    (snap_in_row[NEXT]),
      .out_credit (snap_in_credit[NEXT])
    );

    row_tag_reg u_row_tag (
      .clk        (clk),
      .rst_n      (reset_copy_n[p]),
      .word_valid (snap_in_valid[NEXT]),
      .word_row   (snap_in_row[NEXT]),
      .tag        (row_tag[12*p+11:12*p]),
      .seen       (row_seen[p])
    );
  end

  // slice data
  substream_merger u_merger (
    .clk        (clk),
    .rst_n      (reset_copy_n[EAST]),
    .sub_valid  (sub_valid),
    .sub_ready  (sub_ready),
    .sub_data   (sub_data),
    .sub_head   (sub_head),
    .sub_last   (sub_last),
    .bs_valid   (bs_valid),
    .bs_ready   (bs_ready),
    .bs_data    (bs_data),
    .bs_head    (bs_head),
    .bs_last    (bs_last),
    .block_sent (block_sent)
  );

  // register port, registers and memory test
  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_reset_n  (port_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .core_reset_n (reset_copy_n[WEST]),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  reg_bank u_reg_bank (
    .clk           (clk),
    .rst_n         (reset_copy_n[WEST]),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .read_data     (read_data),
    .start_request (start_request),
    .idle          (idle),
    .done          (done),
    .fail          (fail),
    .refused       (refused),
    .sts_error     (sts_error),
    .block_sent    (block_sent),
    .row_tag       (row_tag),
    .row_seen      (row_seen)
  );

  bist_ctrl u_bist_ctrl (
    .clk           (clk),
    .rst_n         (reset_copy_n[WEST]),
    .start_request (start_request),
    .sts_idle      (sts_idle),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_start    (bist_start),
    .idle          (idle),
    .done          (done),
    .fail          (fail),
    .refused       (refused)
  );

endmodule
