module byte_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_count,
  input  logic [15:0] in_bytes,
  input  logic        in_start,
  input  logic [11:0] in_row,
  input  logic        in_end,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [2:0]  word_bytes,
  output logic        word_end,
  output logic [11:0] word_row,
  output logic [31:0] word_entry,
  output logic        busy
);

  logic [23:0] held;
  logic [1:0]  held_count;
  logic        end_pending;
  logic [31:0] byte_total;
  logic [31:0] prevention_count;
  logic [1:0]  zero_run;
  logic [11:0] row;

  logic        take;
  logic [15:0] incoming;
  logic [39:0] combined;
  logic [2:0]  combined_count;
  logic [1:0]  run_before;
  logic [1:0]  run_after_first;
  logic [1:0]  run_after_second;
  logic        prevent_first;
  logic        prevent_second;

  assign in_ready = word_ready & !end_pending;
  assign take = in_valid & in_ready;

  // unused byte slots stay zero
  always_comb begin
    incoming = in_bytes;
    if (in_count == 2'd0) begin
      incoming = 16'd0;
    end
    else if (in_count == 2'd1) begin
      incoming[7:0] = 8'd0;
    end
  end

  always_comb begin
    combined = {held, 16'd0} | ({incoming, 24'd0} >> {held_count, 3'b000});
    combined_count = {1'b0, held_count} + {1'b0, in_count};
  end

  // emulation prevention: 00 00 then a byte of 03 or less
  always_comb begin
    run_before = in_start ? 2'd0 : zero_run;
    prevent_first = (run_before == 2'd2) && (in_bytes[15:10] == 6'd0);
    if (prevent_first) begin
      run_after_first = (in_bytes[15:8] == 8'd0) ? 2'd1 : 2'd0;
    end
    else if (in_bytes[15:8] == 8'd0) begin
      run_after_first = (run_before == 2'd2) ? 2'd2 : run_before + 2'd1;
    end
    else begin
      run_after_first = 2'd0;
    end
    prevent_second = (run_after_first == 2'd2) && (in_bytes[7:2] == 6'd0);
    if (prevent_second) begin
      run_after_second = (in_bytes[7:0] == 8'd0) ? 2'd1 : 2'd0;
    end
    else if (in_bytes[7:0] == 8'd0) begin
      run_after_second = (run_after_first == 2'd2) ? 2'd2 : run_after_first + 2'd1;
    end
    else begin
      run_after_second = 2'd0;
    end
  end

  // a full word leaves as soon as four bytes are held, the rest at the end
  always_comb begin
    word_valid = 1'b0;
    word_data = combined[39:8];
    word_bytes = 3'd4;
    word_end = 1'b0;
    if (end_pending) begin
      word_valid = 1'b1;
      word_data = {held, 8'd0};
      word_bytes = {1'b0, held_count};
      word_end = 1'b1;
    end
    else if (in_valid && (combined_count >= 3'd4)) begin
      word_valid = 1'b1;
    end
  end

  assign word_row = row;
  assign word_entry = byte_total + prevention_count;
  assign busy = (held_count != 2'd0) || end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 24'd0;
      held_count <= 2'd0;
      end_pending <= 1'b0;
      byte_total <= 32'd0;
      prevention_count <= 32'd0;
      zero_run <= 2'd0;
      row <= 12'd0;
    end
    else if (end_pending) begin
      if (word_ready) begin
        end_pending <= 1'b0;
        held <= 24'd0;
        held_count <= 2'd0;
      end
    end
    else if (take) begin
      if (combined_count >= 3'd4) begin
        held <= {combined[7:0], 16'd0};
        held_count <= combined_count[1:0];
      end
      else begin
        held <= combined[39:16];
        held_count <= combined_count[1:0];
      end
      end_pending <= in_end;
      if (in_start) begin
        row <= in_row;
        byte_total <= {30'd0, in_count};
      end
      else begin
        byte_total <= byte_total + {30'd0, in_count};
      end
      if (in_count == 2'd2) begin
        zero_run <= run_after_second;
        prevention_count <= (in_start ? 32'd0 : prevention_count) + {31'd0, prevent_first} + {31'd0, prevent_second};
      end
      else if (in_count == 2'd1) begin
        zero_run <= run_after_first;
        prevention_count <= (in_start ? 32'd0 : prevention_count) + {31'd0, prevent_first};
      end
      else if (in_start) begin
        zero_run <= 2'd0;
        prevention_count <= 32'd0;
      end
    end
  end

endmodule
