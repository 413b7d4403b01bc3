// snapshot_unit behind a sender that keeps the credit rule (one credit after
// reset, one more with each snap_in_credit pulse, one spent at the first word
// of each 38-word move), with the partition's memory test beside it
module snapshot_credit_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        send_req,
  input  logic [11:0] send_row,
  output logic        copy_busy,
  output logic [5:0]  snap_rd_word_idx,
  input  logic [27:0] snap_rd_word,
  output logic        snap_out_valid,
  output logic [27:0] snap_out_data,
  output logic [11:0] snap_out_row,
  input  logic        snap_out_credit,
  input  logic        snap_in_valid,
  input  logic [27:0] snap_in_data,
  input  logic [11:0] snap_in_row,
  output logic        snap_in_credit,
  input  logic        load_req,
  input  logic [11:0] load_tag,
  output logic        load_done,
  output logic        load_en,
  output logic [5:0]  load_word_idx,
  output logic [27:0] load_word,
  output logic        tag_error,
  output logic        busy,
  input  logic        bist_start,
  input  logic        others_idle,
  output logic        frozen,
  output logic        running,
  output logic        bist_mode,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic [4:0]  test_enable,
  output logic        test_write_enable,
  output logic [7:0]  test_address,
  output logic [63:0] test_write_data,
  input  logic [63:0] read_queue,
  input  logic [31:0] read_sub0,
  input  logic [31:0] read_sub1
);

  logic [1:0]  credits;
  logic [5:0]  words;
  logic        sent;
  logic        load_wanted;
  logic        idle;
  logic        idle_q;
  logic [27:0] test_read_data [2];

  // words that the rule forbids are held back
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

  // the coder asks for a load only for a sync row, and no syntax word reaches
  // it once the test runs, so no load request comes in test mode
  assign load_wanted = load_req && !bist_mode;

  // the rest of the partition is idle or not at will
  assign idle = others_idle && !busy && !sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end
    else begin
      idle_q <= idle;
    end
  end

  snapshot_unit u_snapshot_unit (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_mode         (bist_mode),
    .bist_hold         (frozen),
    .send_req          (send_req),
    .send_row          (send_row),
    .copy_busy         (copy_busy),
    .snap_rd_word_idx  (snap_rd_word_idx),
    .snap_rd_word      (snap_rd_word),
    .snap_out_valid    (snap_out_valid),
    .snap_out_data     (snap_out_data),
    .snap_out_row      (snap_out_row),
    .snap_out_credit   (snap_out_credit),
    .snap_in_valid     (sent),
    .snap_in_data      (snap_in_data),
    .snap_in_row       (snap_in_row),
    .snap_in_credit    (snap_in_credit),
    .load_req          (load_wanted),
    .load_tag          (load_tag),
    .load_done         (load_done),
    .load_en           (load_en),
    .load_word_idx     (load_word_idx),
    .load_word         (load_word),
    .tag_error         (tag_error),
    .busy              (busy),
    .test_enable       (test_enable[1:0]),
    .test_write_enable (test_write_enable),
    .test_address      (test_address[5:0]),
    .test_write_data   (test_write_data[27:0]),
    .test_read_data    (test_read_data)
  );

  partition_bist u_partition_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_start        (bist_start),
    .idle              (idle),
    .idle_q            (idle_q),
    .frozen            (frozen),
    .running           (running),
    .bist_mode         (bist_mode),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .test_enable       (test_enable),
    .test_write_enable (test_write_enable),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .read_snap_out     (test_read_data[0]),
    .read_snap_in      (test_read_data[1]),
    .read_queue        (read_queue),
    .read_sub0         (read_sub0),
    .read_sub1         (read_sub1)
  );

endmodule
