module snapshot_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        bist_hold,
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
  input  logic [1:0]  test_enable,
  input  logic        test_write_enable,
  input  logic [5:0]  test_address,
  input  logic [27:0] test_write_data,
  output logic [27:0] test_read_data [2]
);

  localparam logic [5:0] LAST_WORD = 6'd37;

  // outgoing side
  logic        send_pending;
  logic [11:0] pending_row;
  logic        copying;
  logic [5:0]  copy_index;
  logic        copy_write;
  logic [5:0]  copy_write_index;
  logic        out_held;
  logic [11:0] out_tag;
  logic [1:0]  credits;
  logic        sending;
  logic [5:0]  send_index;
  logic        send_read;
  logic        start_copy;
  logic        start_send;
  logic [27:0] out_read_data;
  logic        out_enable;
  logic [5:0]  out_address;

  // incoming side
  logic [5:0]  receive_index;
  logic        in_held;
  logic [11:0] in_tag;
  logic        loading;
  logic [5:0]  load_index;
  logic        load_read;
  logic        load_returned;
  logic [5:0]  load_read_index;
  logic        tag_match;
  logic        in_enable;
  logic [5:0]  in_address;
  logic [27:0] in_read_data;

  // copy the shadow in once the outgoing macro is free
  assign start_copy = (send_pending || send_req) && !copying && !copy_write && !out_held && !sending;
  assign copy_busy = send_req || send_pending || copying;
  assign snap_rd_word_idx = copy_index;
  assign start_send = out_held && !sending && (credits != 2'd0) && !bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending <= 1'b0;
      copying <= 1'b0;
      copy_index <= 6'd0;
      copy_write <= 1'b0;
      out_held <= 1'b0;
      credits <= 2'd1;
      sending <= 1'b0;
      send_index <= 6'd0;
      send_read <= 1'b0;
    end
    else begin
      if (send_req && !start_copy) begin
        send_pending <= 1'b1;
      end
      else if (start_copy) begin
        send_pending <= 1'b0;
      end

      if (start_copy) begin
        copying <= 1'b1;
        copy_index <= 6'd0;
      end
      else if (copying) begin
        copy_index <= copy_index + 6'd1;
        if (copy_index == LAST_WORD) begin
          copying <= 1'b0;
        end
      end
      copy_write <= copying;

      if (copy_write && (copy_write_index == LAST_WORD)) begin
        out_held <= 1'b1;
      end
      else if (start_send) begin
        out_held <= 1'b0;
      end

      if (start_send && !snap_out_credit) begin
        credits <= credits - 2'd1;
      end
      else if (snap_out_credit && !start_send && (credits != 2'd3)) begin
        credits <= credits + 2'd1;
      end

      if (start_send) begin
        sending <= 1'b1;
        send_index <= 6'd0;
      end
      else if (sending) begin
        send_index <= send_index + 6'd1;
        if (send_index == LAST_WORD) begin
          sending <= 1'b0;
        end
      end
      send_read <= sending;
    end
  end

  always_ff @(posedge clk) begin
    copy_write_index <= copy_index;
    if (send_req && !send_pending) begin
      pending_row <= send_row;
    end
    if (start_copy) begin
      out_tag <= send_pending ? pending_row : send_row;
    end
  end

  assign out_enable = copy_write || sending;
  assign out_address = copy_write ? copy_write_index : send_index;

  mem_snap_64x28 u_outgoing (
    .clk               (clk),
    .bist_mode         (bist_mode),
    .enable            (out_enable),
    .write_enable      (copy_write),
    .address           (out_address),
    .write_data        (snap_rd_word),
    .test_enable       (test_enable[0]),
    .test_write_enable (test_write_enable),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .read_data         (out_read_data)
  );

  // port register, loaded straight from the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_out_valid <= 1'b0;
    end
    else begin
      snap_out_valid <= send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (send_read) begin
      snap_out_data <= out_read_data;
      snap_out_row <= out_tag;
    end
  end

  // receive into the incoming macro, one word a cycle
  assign tag_match = in_tag == load_tag;
  assign in_enable = snap_in_valid || load_read;
  assign in_address = snap_in_valid ? receive_index : load_index;

  mem_snap_64x28 u_incoming (
    .clk               (clk),
    .bist_mode         (bist_mode),
    .enable            (in_enable),
    .write_enable      (snap_in_valid),
    .address           (in_address),
    .write_data        (snap_in_data),
    .test_enable       (test_enable[1]),
    .test_write_enable (test_write_enable),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .read_data         (in_read_data)
  );

  assign load_read = loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_index <= 6'd0;
      in_held <= 1'b0;
      loading <= 1'b0;
      load_index <= 6'd0;
      load_returned <= 1'b0;
      load_en <= 1'b0;
      load_done <= 1'b0;
      snap_in_credit <= 1'b0;
      tag_error <= 1'b0;
    end
    else begin
      load_done <= 1'b0;
      snap_in_credit <= 1'b0;
      tag_error <= 1'b0;

      if (snap_in_valid) begin
        receive_index <= receive_index + 6'd1;
        if (receive_index == LAST_WORD) begin
          in_held <= 1'b1;
          receive_index <= 6'd0;
        end
      end

      // a wrong tag frees the macro and the row keeps waiting
      if (in_held && load_req && !loading && !load_returned && !load_en) begin
        if (tag_match) begin
          loading <= 1'b1;
          load_index <= 6'd0;
        end
        else begin
          in_held <= 1'b0;
          tag_error <= 1'b1;
          snap_in_credit <= 1'b1;
        end
      end
      else if (loading) begin
        load_index <= load_index + 6'd1;
        if (load_index == LAST_WORD) begin
          loading <= 1'b0;
        end
      end

      load_returned <= load_read;
      load_en <= load_returned;
      if (load_en && (load_word_idx == LAST_WORD)) begin
        in_held <= 1'b0;
        load_done <= 1'b1;
        snap_in_credit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_in_valid && (receive_index == 6'd0)) begin
      in_tag <= snap_in_row;
    end
    load_read_index <= load_index;
    load_word_idx <= load_read_index;
    if (load_returned) begin
      load_word <= in_read_data;
    end
  end

  assign test_read_data[0] = out_read_data;
  assign test_read_data[1] = in_read_data;

  assign busy = send_pending || copying || copy_write || out_held || sending || send_read || snap_out_valid
              || (receive_index != 6'd0) || in_held || loading || load_returned || load_en;

endmodule
