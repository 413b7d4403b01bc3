`timescale 1ns/1ps

module tb;

  localparam int PARTITIONS = 8;
  localparam int MACROS = 5;
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_BIST_FAIL_LOW = 6'h03;
  localparam logic [5:0] REG_BIST_FAIL_HIGH = 6'h04;
  localparam int ACCESS_LIMIT = 100;
  localparam int BIST_LIMIT = 40000;

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  int          failures;
  longint      cycle;
  int          expected_partition;
  int          expected_macro;

  // every link idle, scan off
  cabac_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .syn_valid      ('0),
    .syn_ready      (),
    .syn_data       ('0),
    .rate_req_valid ('0),
    .rate_req_ready (),
    .rate_req_data  ('0),
    .rate_rsp_valid (),
    .rate_rsp_ready ('0),
    .rate_rsp_data  (),
    .bs_valid       (),
    .bs_ready       (1'b0),
    .bs_data        (),
    .bs_head        (),
    .bs_last        (),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // core clock at 995 MHz, register clock at 100 MHz with an unrelated phase
  initial begin
    clk = 1'b0;
    forever begin
      #0.502 clk = 1'b1;
      #0.503 clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever begin
      #5.0 reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    $error("bist: %s", message);
    failures++;
  endfunction

  // four-phase handshake, every field held until reg_ack falls
  task automatic reg_access(bit write, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    rdata = 'x;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b while register %0d waits", reg_ack, addr));
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $fatal(1, "bist: time-out, register %0d not acknowledged in %0d reg_clk cycles", addr, ACCESS_LIMIT);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      $fatal(1, "bist: time-out, acknowledge of register %0d does not fall", addr);
    end
    reg_write <= 1'b0;
    reg_addr <= 6'd0;
    reg_wdata <= 32'd0;
  endtask

  task automatic reg_read(logic [5:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
    if ($isunknown(rdata)) fail($sformatf("register %0d reads %h", addr, rdata));
  endtask

  task automatic reg_expect(logic [5:0] addr, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== want) fail($sformatf("%s: register %0d reads %08h, expected %08h", what, addr, value, want));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [39:0] fail_bits;
    logic [39:0] expected_bits;
    longint      started;

    failures = 0;
    cycle = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 6'd0;
    reg_wdata = 32'd0;

    // one expected fault, or none
    expected_bits = '0;
    if (!$value$plusargs("fail_partition=%d", expected_partition)) expected_partition = -1;
    if (!$value$plusargs("fail_macro=%d", expected_macro)) expected_macro = -1;
    if ((expected_partition < 0) != (expected_macro < 0) || expected_partition >= PARTITIONS || expected_macro >= MACROS) begin
      $fatal(1, "bist: +fail_partition=P and +fail_macro=M go together, P below %0d and M below %0d", PARTITIONS, MACROS);
    end
    if (expected_partition >= 0) expected_bits[MACROS * expected_partition + expected_macro] = 1'b1;

    // both resets from power-up, held while both clocks run
    repeat (6) @(posedge reg_clk);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b during reset", reg_ack));
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);

    reg_expect(REG_ID, 32'h4341_4243, "ID");
    reg_expect(REG_STATUS, 32'h0000_00ff, "STATUS before BIST");
    reg_expect(REG_BIST_FAIL_LOW, 32'd0, "BIST_FAIL_LOW before BIST");
    reg_expect(REG_BIST_FAIL_HIGH, 32'd0, "BIST_FAIL_HIGH before BIST");

    // start, then poll STATUS until every partition is done
    reg_access(1'b1, REG_CONTROL, 32'd1, unused);
    started = cycle;
    do begin
      reg_read(REG_STATUS, value);
      if (cycle - started > BIST_LIMIT) begin
        $fatal(1, "bist: time-out, STATUS %08h after %0d cycles", value, cycle - started);
      end
    end while (value[15:8] !== 8'hff && !$isunknown(value));
    $display("bist: every partition done within %0d cycles of the start, STATUS %08h", cycle - started, value);
    if (value[16] !== 1'b0) fail($sformatf("STATUS %08h: start refused", value));
    if (value[31:17] !== '0) fail($sformatf("STATUS %08h: bits above 16 set", value));

    reg_read(REG_BIST_FAIL_LOW, fail_low);
    reg_read(REG_BIST_FAIL_HIGH, fail_high);
    if (fail_low[31:30] !== 2'd0 || fail_high[31:10] !== '0) begin
      fail($sformatf("unused fail bits set: BIST_FAIL_LOW %08h, BIST_FAIL_HIGH %08h", fail_low, fail_high));
    end
    fail_bits = {fail_high[9:0], fail_low[29:0]};

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        logic bit_read;
        bit_read = fail_bits[MACROS * p + m];
        case (bit_read)
          1'b0: $display("bist: partition %0d macro %0d pass", p, m);
          1'b1: $display("bist: partition %0d macro %0d fail", p, m);
          default: $display("bist: partition %0d macro %0d reads %b", p, m, bit_read);
        endcase
        if (bit_read !== expected_bits[MACROS * p + m]) begin
          fail($sformatf("partition %0d macro %0d reads %b, expected %b", p, m, bit_read, expected_bits[MACROS * p + m]));
        end
      end
    end

    if (failures == 0 && expected_partition < 0) begin
      $display("bist: %0d macros pass", PARTITIONS * MACROS);
    end
    else if (failures == 0) begin
      $display("bist: the fault is reported at partition %0d macro %0d alone", expected_partition, expected_macro);
    end
    else begin
      $display("bist: %0d failures", failures);
    end
    $finish;
  end

  // watchdog on the whole run
  initial begin
    #200us;
    $fatal(1, "bist: watchdog, the run did not end");
  end

endmodule
