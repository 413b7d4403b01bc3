`timescale 1ns/10ps

module tb;

  parameter bit CLUSTER = 1'b0;
  localparam int CHAINS = CLUSTER ? 17 : 8;
  localparam realtime HALF_PERIOD = 5ns;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // expected lengths, measured lengths and the shift record
  int                expected [CHAINS];
  int                measured [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int                fill_cycles;
  int                total_cycles = 0;
  int                failures;

  // every input other than the scan port reads 0; both clocks shift together
  if (CLUSTER) begin : g_cluster
    cabac_cluster dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .reg_clk        (clk),
      .reg_rst_n      (rst_n),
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
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       ('0),
      .reg_wdata      ('0),
      .reg_ack        (),
      .reg_rdata      (),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end
  else begin : g_partition
    cabac_partition dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .syn_valid       (1'b0),
      .syn_ready       (),
      .syn_data        ('0),
      .rate_req_valid  (1'b0),
      .rate_req_ready  (),
      .rate_req_data   ('0),
      .rate_rsp_valid  (),
      .rate_rsp_ready  (1'b0),
      .rate_rsp_data   (),
      .sub_valid       (),
      .sub_ready       (1'b0),
      .sub_data        (),
      .sub_head        (),
      .sub_last        (),
      .snap_out_valid  (),
      .snap_out_data   (),
      .snap_out_row    (),
      .snap_out_credit (1'b0),
      .snap_in_valid   (1'b0),
      .snap_in_data    ('0),
      .snap_in_row     ('0),
      .snap_in_credit  (),
      .bist_start      (1'b0),
      .bist_done       (),
      .bist_fail       (),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out),
      .sts_idle        (),
      .sts_error       ()
    );
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD) clk = ~clk;
    end
  end

  function automatic void read_expected();
    string text;
    int    chain;
    int    value;
    bit    digits;
    if (!$value$plusargs("chain_lengths=%s", text)) begin
      $fatal(1, "scan: +chain_lengths=L0,L1,... is required");
    end
    chain = 0;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (!digits || chain >= CHAINS) begin
          $fatal(1, "scan: +chain_lengths needs %0d numbers: %s", CHAINS, text);
        end
        expected[chain] = value;
        chain++;
        value = 0;
        digits = 1'b0;
      end
      else if (text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + (text[i] - "0");
        digits = 1'b1;
      end
      else begin
        $fatal(1, "scan: bad character in +chain_lengths: %s", text);
      end
    end
    if (chain != CHAINS) begin
      $fatal(1, "scan: +chain_lengths needs %0d numbers: %s", CHAINS, text);
    end
  endfunction

  // sent[n] is captured by the first flop at rising edge n, seen[n] is read
  // after rising edge n, so a chain of length L gives seen[n] = sent[n-L+1]
  initial begin
    int longest;
    int marker_cycle;
    logic [CHAINS-1:0] fill_out;
    logic [CHAINS-1:0] unknown_reported;

    read_expected();
    longest = 0;
    foreach (expected[k]) begin
      longest = (expected[k] > longest) ? expected[k] : longest;
    end

    // fill with 0, a marker 1, then random data for two chain lengths
    fill_cycles = longest + 16;
    marker_cycle = fill_cycles + 1;
    total_cycles = marker_cycle + 2 * longest + 16;
    sent = new[total_cycles + 1];
    seen = new[total_cycles + 1];
    for (int n = 0; n <= total_cycles; n++) begin
      if (n < marker_cycle) begin
        sent[n] = '0;
      end
      else if (n == marker_cycle) begin
        sent[n] = '1;
      end
      else begin
        for (int k = 0; k < CHAINS; k++) begin
          sent[n][k] = $urandom_range(1);
        end
      end
    end

    // rst_n is held at its active level for the whole shift
    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = sent[1];
    failures = 0;
    unknown_reported = '0;
    foreach (measured[k]) begin
      measured[k] = 0;
    end

    for (int n = 1; n <= total_cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      if (n < total_cycles) begin
        scan_in = sent[n + 1];
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= fill_cycles && $isunknown(seen[n][k]) && !unknown_reported[k]) begin
          $error("scan: chain %0d: scan_out is %b in cycle %0d, after the fill", k, seen[n][k], n);
          unknown_reported[k] = 1'b1;
          failures++;
        end
      end
    end

    // length from the marker: the first change after the fill
    fill_out = seen[fill_cycles];
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = marker_cycle; n <= total_cycles && measured[k] == 0; n++) begin
        if (seen[n][k] !== fill_out[k]) begin
          measured[k] = n - marker_cycle + 1;
        end
      end
      if (measured[k] == 0) begin
        $error("scan: chain %0d: no marker at scan_out within %0d cycles", k, total_cycles - marker_cycle + 1);
        failures++;
      end
      else if (measured[k] != expected[k]) begin
        $error("scan: chain %0d holds %0d flops, expected %0d", k, measured[k], expected[k]);
        failures++;
      end
      else if (fill_out[k] !== 1'(measured[k] % 2)) begin
        $error("scan: chain %0d: after a fill of 0 it reads %b, which does not fit its length %0d", k, fill_out[k], measured[k]);
        failures++;
      end
    end

    // the random pattern, delayed and inverted at every stage
    for (int k = 0; k < CHAINS; k++) begin
      int mismatches;
      int first_bad;
      if (measured[k] == 0) begin
        continue;
      end
      mismatches = 0;
      first_bad = 0;
      for (int n = marker_cycle + measured[k] - 1; n <= total_cycles; n++) begin
        logic want;
        want = sent[n - measured[k] + 1][k] ^ 1'(measured[k] % 2);
        if (seen[n][k] !== want) begin
          first_bad = (mismatches == 0) ? n : first_bad;
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        $error("scan: chain %0d: %0d wrong bits, the first in cycle %0d", k, mismatches, first_bad);
        failures++;
      end
      $display("scan: chain %0d: %0d flops, %0d bits compared, %0d wrong", k, measured[k], total_cycles - marker_cycle - measured[k] + 2, mismatches);
    end

    if (failures == 0) begin
      $display("scan: %0d chains shifted, pass", CHAINS);
    end
    else begin
      $display("scan: %0d chains shifted, %0d failures", CHAINS, failures);
    end
    $finish;
  end

  // watchdog, a thousand cycles past the planned end
  initial begin
    wait (total_cycles > 0);
    #((total_cycles + 1000) * 2 * HALF_PERIOD);
    $fatal(1, "scan: watchdog, the shift did not end");
  end

endmodule
