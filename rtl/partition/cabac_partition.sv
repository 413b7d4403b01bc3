module cabac_partition #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        syn_valid,
  output logic        syn_ready,
  input  logic [63:0] syn_data,
  input  logic        rate_req_valid,
  output logic        rate_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rate_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  output logic        sts_idle,
  output logic [2:0]  sts_error
);

  logic        local_rst_n;
  logic        port_rst_n;

  // test control
  logic        bist_frozen;
  logic        bist_running;
  logic        bist_mode;
  logic [4:0]  test_enable;
  logic        test_write_enable;
  logic [7:0]  test_address;
  logic [63:0] test_write_data;
  logic [27:0] test_read_snap [2];
  logic [63:0] test_read_queue;
  logic [31:0] test_read_sub [2];

  // syntax path
  logic        syntax_valid;
  logic        syntax_ready;
  logic [63:0] syntax_data;
  logic        binarizer_busy;
  logic        bad_word;
  logic        entry_valid;
  logic        entry_ready;
  logic [63:0] entry_data;
  logic        queued_valid;
  logic        queued_ready;
  logic [63:0] queued_data;
  logic        queue_busy;

  // coder and contexts
  logic [7:0]  ctx_rd_idx;
  logic [6:0]  ctx_rd_state;
  logic        ctx_wr_en;
  logic [7:0]  ctx_wr_idx;
  logic [6:0]  ctx_wr_state;
  logic        init_start;
  logic [5:0]  init_qp;
  logic [1:0]  init_type;
  logic        init_busy;
  logic        load_req;
  logic [11:0] load_tag;
  logic        load_done;
  logic        load_en;
  logic [5:0]  load_word_idx;
  logic [27:0] load_word;
  logic        take_req;
  logic [7:0]  take_ctu;
  logic        take_ack;
  logic        send_req;
  logic [11:0] send_row;
  logic        coder_busy;
  logic        shadow_take;
  logic        current_copy;
  logic [LANES-1:0] lane_rd_copy;
  logic [8*LANES-1:0] lane_rd_idx;
  logic [7*LANES-1:0] lane_rd_state;
  logic [5:0]  snap_rd_word_idx;
  logic [27:0] snap_rd_word;

  // byte output
  logic        byte_valid;
  logic        byte_ready;
  logic [1:0]  byte_count;
  logic [15:0] byte_data;
  logic        byte_start;
  logic [11:0] byte_row;
  logic        byte_end;
  logic        packer_busy;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_end;
  logic [11:0] word_row;
  logic [31:0] word_entry;
  logic        block_valid;
  logic        block_ready;
  logic [31:0] block_data;
  logic        block_head;
  logic        block_last;
  logic        buffer_busy;

  // pricing
  logic        request_valid;
  logic        request_ready;
  logic [52:0] request_data;
  logic        result_valid;
  logic        result_ready;
  logic [55:0] result_data;
  logic        request_push;
  logic        request_pop;
  logic [1:0]  ingress_copy_beats [2];
  logic [1:0]  ingress_copy_open;
  logic [1:0]  estimator_copy_open;
  logic [23:0] copy_seq;
  logic [15:0] copy_ctu;
  logic        bad_index;
  logic        estimator_busy;

  // port gates
  logic        syntax_in_ready;
  logic        request_in_ready;
  logic        sub_egress_valid;
  logic        result_egress_valid;
  logic        snap_out_held;
  logic        snap_in_credit_held;

  // snapshot ports
  logic        copy_busy;
  logic        snapshot_busy;
  logic        tag_error;
  logic        snap_out_credit_q;
  logic        snap_in_valid_q;
  logic [27:0] snap_in_data_q;
  logic [11:0] snap_in_row_q;

  // status
  logic        row_opened;
  logic        row_closed;
  logic        header_second;
  logic        closing_block;
  logic [6:0]  open_rows;
  logic        idle;
  logic        idle_q;

  // local_rst_n fans out over the partition
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The port gates take their own copy of the reset, which closes the links
  // in the cycle in which local_rst_n first reads 0, before the units behind
  // them are reset. It has no other load, to keep the gates off the reset
  // tree's delay, and synthesis keeps it apart from local_rst_n.
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // ingress
  link_in_reg #(
    .WIDTH (64)
  ) u_syn_ingress (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .enable    (!bist_frozen),
    .in_valid  (syn_valid),
    .in_ready  (syntax_in_ready),
    .in_data   (syn_data),
    .out_valid (syntax_valid),
    .out_ready (syntax_ready),
    .out_data  (syntax_data)
  );

  // request bits 47:36 are always 0 and are not stored. Each beat takes the
  // shadow copy that is current at the port, for the retake to see it.
  link_in_reg #(
    .WIDTH (53)
  ) u_rate_ingress (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .enable    (!bist_frozen),
    .in_valid  (rate_req_valid),
    .in_ready  (request_in_ready),
    .in_data   ({current_copy, rate_req_data[63:48], rate_req_data[35:0]}),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  (request_data)
  );

  // coding path
  binarizer u_binarizer (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .in_valid (syntax_valid),
    .in_ready (syntax_ready),
    .in_data  (syntax_data),
    .q_valid  (entry_valid),
    .q_ready  (entry_ready),
    .q_data   (entry_data),
    .busy     (binarizer_busy),
    .bad_word (bad_word)
  );

  bin_queue u_bin_queue (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .bist_mode         (bist_mode),
    .in_valid          (entry_valid),
    .in_ready          (entry_ready),
    .in_data           (entry_data),
    .out_valid         (queued_valid),
    .out_ready         (queued_ready),
    .out_data          (queued_data),
    .busy              (queue_busy),
    .test_enable       (test_enable[2]),
    .test_write_enable (test_write_enable),
    .test_address      (test_address[6:0]),
    .test_write_data   (test_write_data),
    .test_read_data    (test_read_queue)
  );

  arith_coder u_arith_coder (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .q_valid      (queued_valid),
    .q_ready      (queued_ready),
    .q_data       (queued_data),
    .ctx_rd_idx   (ctx_rd_idx),
    .ctx_rd_state (ctx_rd_state),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_idx   (ctx_wr_idx),
    .ctx_wr_state (ctx_wr_state),
    .init_start   (init_start),
    .init_qp      (init_qp),
    .init_type    (init_type),
    .init_busy    (init_busy),
    .load_req     (load_req),
    .load_tag     (load_tag),
    .load_done    (load_done),
    .take_req     (take_req),
    .take_ctu     (take_ctu),
    .take_ack     (take_ack),
    .send_req     (send_req),
    .send_row     (send_row),
    .out_valid    (byte_valid),
    .out_ready    (byte_ready),
    .out_count    (byte_count),
    .out_bytes    (byte_data),
    .out_start    (byte_start),
    .out_row      (byte_row),
    .out_end      (byte_end),
    .busy         (coder_busy)
  );

  ctx_array #(
    .LANES (LANES)
  ) u_ctx_array (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .rd_idx           (ctx_rd_idx),
    .rd_state         (ctx_rd_state),
    .wr_en            (ctx_wr_en),
    .wr_idx           (ctx_wr_idx),
    .wr_state         (ctx_wr_state),
    .init_start       (init_start),
    .init_qp          (init_qp),
    .init_type        (init_type),
    .init_busy        (init_busy),
    .load_en          (load_en),
    .load_word_idx    (load_word_idx),
    .load_word        (load_word),
    .shadow_take      (shadow_take),
    .current_copy     (current_copy),
    .lane_rd_idx      (lane_rd_idx),
    .lane_rd_copy     (lane_rd_copy),
    .lane_rd_state    (lane_rd_state),
    .snap_rd_word_idx (snap_rd_word_idx),
    .snap_rd_word     (snap_rd_word)
  );

  // substream output
  byte_packer u_byte_packer (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .in_valid   (byte_valid),
    .in_ready   (byte_ready),
    .in_count   (byte_count),
    .in_bytes   (byte_data),
    .in_start   (byte_start),
    .in_row     (byte_row),
    .in_end     (byte_end),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .word_end   (word_end),
    .word_row   (word_row),
    .word_entry (word_entry),
    .busy       (packer_busy)
  );

  sub_buffer u_sub_buffer (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .bist_mode         (bist_mode),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word_data         (word_data),
    .word_bytes        (word_bytes),
    .word_end          (word_end),
    .word_row          (word_row),
    .word_entry        (word_entry),
    .send_valid        (block_valid),
    .send_ready        (block_ready),
    .send_data         (block_data),
    .send_head         (block_head),
    .send_last         (block_last),
    .busy              (buffer_busy),
    .test_enable       (test_enable[4:3]),
    .test_write_enable (test_write_enable),
    .test_address      (test_address),
    .test_write_data   (test_write_data[31:0]),
    .test_read_data    (test_read_sub)
  );

  link_out_reg #(
    .WIDTH      (34),
    .RESET_BITS (2)
  ) u_sub_egress (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .in_valid  (block_valid),
    .in_ready  (block_ready),
    .in_data   ({block_last, block_head, block_data}),
    .out_valid (sub_egress_valid),
    .out_ready (sub_ready),
    .out_data  ({sub_last, sub_head, sub_data})
  );

  // pricing beats held in the ingress, by copy
  assign request_push = rate_req_valid && request_in_ready;
  assign request_pop = request_valid && request_ready;

  for (genvar copy = 0; copy < 2; copy++) begin : g_ingress_copy
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        ingress_copy_beats[copy] <= 2'd0;
      end
      else begin
        ingress_copy_beats[copy] <= ingress_copy_beats[copy]
                                  + 2'(request_push && (current_copy == 1'(copy)))
                                  - 2'(request_pop && (request_data[52] == 1'(copy)));
      end
    end

    assign ingress_copy_open[copy] = ingress_copy_beats[copy] != 2'd0;
  end

  // pricing
  shadow_ctrl u_shadow_ctrl (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .take_req     (take_req),
    .take_ctu     (take_ctu),
    .copy_open    (ingress_copy_open | estimator_copy_open),
    .copy_busy    (copy_busy),
    .take_ack     (take_ack),
    .shadow_take  (shadow_take),
    .current_copy (current_copy),
    .copy_seq     (copy_seq),
    .copy_ctu     (copy_ctu)
  );

  rate_estimator #(
    .LANES (LANES)
  ) u_rate_estimator (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .bist_hold     (bist_frozen),
    .req_valid     (request_valid),
    .req_ready     (request_ready),
    .req_data      (request_data[51:0]),
    .req_copy      (request_data[52]),
    .copy_open     (estimator_copy_open),
    .copy_seq      (copy_seq),
    .copy_ctu      (copy_ctu),
    .lane_rd_idx   (lane_rd_idx),
    .lane_rd_copy  (lane_rd_copy),
    .lane_rd_state (lane_rd_state),
    .rsp_valid     (result_valid),
    .rsp_ready     (result_ready),
    .rsp_data      (result_data),
    .bad_index     (bad_index),
    .busy          (estimator_busy)
  );

  link_out_reg #(
    .WIDTH (56)
  ) u_rate_egress (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result_data),
    .out_valid (result_egress_valid),
    .out_ready (rate_rsp_ready),
    .out_data  (rate_rsp_data)
  );

  // snapshot ports
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      snap_out_credit_q <= 1'b0;
      snap_in_valid_q <= 1'b0;
    end
    else begin
      snap_out_credit_q <= snap_out_credit;
      snap_in_valid_q <= snap_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    snap_in_data_q <= snap_in_data;
    snap_in_row_q <= snap_in_row;
  end

  snapshot_unit u_snapshot_unit (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .bist_mode         (bist_mode),
    .bist_hold         (bist_frozen),
    .send_req          (send_req),
    .send_row          (send_row),
    .copy_busy         (copy_busy),
    .snap_rd_word_idx  (snap_rd_word_idx),
    .snap_rd_word      (snap_rd_word),
    .snap_out_valid    (snap_out_held),
    .snap_out_data     (snap_out_data),
    .snap_out_row      (snap_out_row),
    .snap_out_credit   (snap_out_credit_q),
    .snap_in_valid     (snap_in_valid_q),
    .snap_in_data      (snap_in_data_q),
    .snap_in_row       (snap_in_row_q),
    .snap_in_credit    (snap_in_credit_held),
    .load_req          (load_req),
    .load_tag          (load_tag),
    .load_done         (load_done),
    .load_en           (load_en),
    .load_word_idx     (load_word_idx),
    .load_word         (load_word),
    .tag_error         (tag_error),
    .busy              (snapshot_busy),
    .test_enable       (test_enable[1:0]),
    .test_write_enable (test_write_enable),
    .test_address      (test_address[5:0]),
    .test_write_data   (test_write_data[27:0]),
    .test_read_data    (test_read_snap)
  );

  // memory test
  partition_bist u_partition_bist (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .bist_start        (bist_start),
    .idle              (idle),
    .idle_q            (idle_q),
    .frozen            (bist_frozen),
    .running           (bist_running),
    .bist_mode         (bist_mode),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .test_enable       (test_enable),
    .test_write_enable (test_write_enable),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .read_snap_out     (test_read_snap[0]),
    .read_snap_in      (test_read_snap[1]),
    .read_queue        (test_read_queue),
    .read_sub0         (test_read_sub[0]),
    .read_sub1         (test_read_sub[1])
  );

  // port gates
  assign syn_ready = syntax_in_ready && port_rst_n;
  assign rate_req_ready = request_in_ready && port_rst_n;
  assign sub_valid = sub_egress_valid && port_rst_n;
  assign rate_rsp_valid = result_egress_valid && port_rst_n;
  assign snap_out_valid = snap_out_held && port_rst_n;
  assign snap_in_credit = snap_in_credit_held && port_rst_n;

  // open rows, from ROW_START to the last block of the substream
  assign row_opened = syntax_valid && syntax_ready && (syntax_data[63:58] == 6'h00);
  assign row_closed = block_valid && block_ready && block_last && closing_block;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      header_second <= 1'b0;
      closing_block <= 1'b0;
      open_rows <= 7'd0;
    end
    else begin
      if (block_valid && block_ready && block_head) begin
        header_second <= !header_second;
        if (!header_second) begin
          closing_block <= block_data[31];
        end
      end
      open_rows <= open_rows + 7'(row_opened) - 7'(row_closed);
    end
  end

  // status
  assign idle = (open_rows == 7'd0) && !syntax_valid && !request_valid && !binarizer_busy && !queue_busy && !coder_busy
              && !packer_busy && !buffer_busy && !sub_egress_valid && !estimator_busy && !result_egress_valid
              && !snapshot_busy && !snap_in_valid_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      idle_q <= 1'b0;
      sts_idle <= 1'b0;
      sts_error <= 3'd0;
    end
    else begin
      idle_q <= idle;
      sts_idle <= idle && !bist_running;
      if (tag_error) begin
        sts_error[0] <= 1'b1;
      end
      if (bad_word) begin
        sts_error[1] <= 1'b1;
      end
      if (bad_index) begin
        sts_error[2] <= 1'b1;
      end
    end
  end

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
