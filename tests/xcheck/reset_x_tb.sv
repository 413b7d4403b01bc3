`timescale 1ns/100fs

module tb;

  parameter bit CLUSTER = 1'b0;
  parameter int LANES = 4;
  localparam realtime CLK_HALF = 0.5025ns;
  localparam realtime REG_CLK_HALF = 5ns;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 20;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic checking;

  // control outputs by name, packed in the order of the names
  localparam int PARTITION_OUTPUTS = 13;
  localparam int CLUSTER_OUTPUTS = 8;
  localparam int OUTPUTS = CLUSTER ? CLUSTER_OUTPUTS : PARTITION_OUTPUTS;
  string names [OUTPUTS];
  logic [31:0] values [OUTPUTS];
  logic [31:0] masks [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [31:0] first_value [OUTPUTS];
  bit unknown [OUTPUTS];

  if (CLUSTER) begin : g_cluster
    logic [7:0]  syn_ready;
    logic [7:0]  rate_req_ready;
    logic [7:0]  rate_rsp_valid;
    logic        bs_valid;
    logic        bs_head;
    logic        bs_last;
    logic        reg_ack;
    logic [16:0] scan_out;

    cabac_cluster dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .reg_clk        (reg_clk),
      .reg_rst_n      (reg_rst_n),
      .syn_valid      ('0),
      .syn_ready      (syn_ready),
      .syn_data       ('0),
      .rate_req_valid ('0),
      .rate_req_ready (rate_req_ready),
      .rate_req_data  ('0),
      .rate_rsp_valid (rate_rsp_valid),
      .rate_rsp_ready ('0),
      .rate_rsp_data  (),
      .bs_valid       (bs_valid),
      .bs_ready       (1'b0),
      .bs_data        (),
      .bs_head        (bs_head),
      .bs_last        (bs_last),
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       ('0),
      .reg_wdata      ('0),
      .reg_ack        (reg_ack),
      .reg_rdata      (),
      .scan_en        (1'b0),
      .scan_in        ('0),
      .scan_out       (scan_out)
    );

    initial begin
      names = '{"syn_ready", "rate_req_ready", "rate_rsp_valid", "bs_valid", "bs_head", "bs_last", "reg_ack",
                "scan_out"};
      masks = '{32'hff, 32'hff, 32'hff, 32'h1, 32'h1, 32'h1, 32'h1, 32'h1ffff};
    end

    always_comb begin
      values = '{32'(syn_ready), 32'(rate_req_ready), 32'(rate_rsp_valid), 32'(bs_valid), 32'(bs_head),
                 32'(bs_last), 32'(reg_ack), 32'(scan_out)};
    end
  end
  else begin : g_partition
    logic       syn_ready;
    logic       rate_req_ready;
    logic       rate_rsp_valid;
    logic       sub_valid;
    logic       sub_head;
    logic       sub_last;
    logic       snap_out_valid;
    logic       snap_in_credit;
    logic       bist_done;
    logic [4:0] bist_fail;
    logic       sts_idle;
    logic [2:0] sts_error;
    logic [7:0] scan_out;

    cabac_partition #(
      .LANES (LANES)
    ) dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .syn_valid       (1'b0),
      .syn_ready       (syn_ready),
      .syn_data        ('0),
      .rate_req_valid  (1'b0),
      .rate_req_ready  (rate_req_ready),
      .rate_req_data   ('0),
      .rate_rsp_valid  (rate_rsp_valid),
      .rate_rsp_ready  (1'b0),
      .rate_rsp_data   (),
      .sub_valid       (sub_valid),
      .sub_ready       (1'b0),
      .sub_data        (),
      .sub_head        (sub_head),
      .sub_last        (sub_last),
      .snap_out_valid  (snap_out_valid),
      .snap_out_data   (),
      .snap_out_row    (),
      .snap_out_credit (1'b0),
      .snap_in_valid   (1'b0),
      .snap_in_data    ('0),
      .snap_in_row     ('0),
      .snap_in_credit  (snap_in_credit),
      .bist_start      (1'b0),
      .bist_done       (bist_done),
      .bist_fail       (bist_fail),
      .scan_en         (1'b0),
      .scan_in         ('0),
      .scan_out        (scan_out),
      .sts_idle        (sts_idle),
      .sts_error       (sts_error)
    );

    initial begin
      names = '{"syn_ready", "rate_req_ready", "rate_rsp_valid", "sub_valid", "sub_head", "sub_last",
                "snap_out_valid", "snap_in_credit", "bist_done", "bist_fail", "sts_idle", "sts_error", "scan_out"};
      masks = '{32'h1, 32'h1, 32'h1, 32'h1, 32'h1, 32'h1, 32'h1, 32'h1, 32'h1, 32'h1f, 32'h1, 32'h7, 32'hff};
    end

    always_comb begin
      values = '{32'(syn_ready), 32'(rate_req_ready), 32'(rate_rsp_valid), 32'(sub_valid), 32'(sub_head),
                 32'(sub_last), 32'(snap_out_valid), 32'(snap_in_credit), 32'(bist_done), 32'(bist_fail),
                 32'(sts_idle), 32'(sts_error), 32'(scan_out)};
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_CLK_HALF) reg_clk = ~reg_clk;
    end
  end

  // an output bit is unknown when it is x or z; sampled at each falling edge
  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(values[i] & masks[i]) && !unknown[i]) begin
        unknown[i] = 1'b1;
        first_unknown[i] = $realtime;
        first_value[i] = values[i] & masks[i];
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      sample();
    end
  end

  // the cluster counts cycles of reg_clk, the slower clock, so each reset is
  // held for at least 16 cycles of every clock; release is between edges
  task automatic wait_cycles(int count);
    repeat (count) begin
      if (CLUSTER) begin
        @(posedge reg_clk);
      end
      else begin
        @(posedge clk);
      end
    end
    if (CLUSTER) begin
      @(negedge reg_clk);
    end
    else begin
      @(negedge clk);
    end
  endtask

  initial begin
    realtime release_time;
    int bad;

    checking = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    foreach (unknown[i]) begin
      unknown[i] = 1'b0;
    end
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    wait_cycles(RUN_CYCLES);
    checking = 1'b0;

    bad = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i]) begin
        $display("xcheck: %s is unknown at %0.3f ns (%0.3f ns after reset): %0b", names[i], first_unknown[i] / 1ns,
                 (first_unknown[i] - release_time) / 1ns, first_value[i]);
        bad++;
      end
    end
    if (bad != 0) begin
      $error("xcheck: %0d of %0d control outputs unknown after reset", bad, OUTPUTS);
    end
    else begin
      $display("xcheck: %s, %0d control outputs known for %0d cycles after reset, pass",
               CLUSTER ? "cabac_cluster" : "cabac_partition", OUTPUTS, RUN_CYCLES);
    end
    $finish;
  end

endmodule
