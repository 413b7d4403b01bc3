module arith_coder_bytes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chunk_valid,
  input  logic        chunk_start,
  input  logic        chunk_end,
  input  logic [10:0] chunk_bits,
  input  logic [3:0]  chunk_count,
  output logic        advance,
  output logic        idle,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_count,
  output logic [15:0] out_bytes,
  output logic        out_start,
  output logic        out_end
);

  // placement: the chunk goes below the bits already held
  logic        place_valid;
  logic        place_start;
  logic        place_end;
  logic [18:0] place_bits;
  logic [4:0]  place_total;
  logic [2:0]  fill;
  logic [4:0]  total;
  logic [4:0]  place_shift;

  // byte cut: add into the window
  logic        cut_valid;
  logic        cut_start;
  logic        cut_end;
  logic [1:0]  cut_leads;
  logic [8:0]  cut_lead;
  logic [7:0]  cut_second;
  logic [7:0]  cut_tail;
  logic        cut_tail_valid;
  logic [18:0] window;
  logic [18:0] window_sum;
  logic [18:0] window_next;
  logic [1:0]  leads;
  logic [8:0]  lead;
  logic [7:0]  second;
  logic [4:0]  remain;

  // carries into the held byte and its run of 0xff bytes
  logic        held_valid;
  logic [7:0]  held;
  logic [15:0] run;
  logic [15:0] drain;
  logic [7:0]  drain_byte;
  logic        end_phase;

  logic        out_free;
  logic        emit;
  logic [1:0]  emit_count;
  logic [15:0] emit_bytes;
  logic        emit_start;
  logic        emit_end;
  logic        slot_done;
  logic        next_held_valid;
  logic [7:0]  next_held;
  logic [15:0] next_run;
  logic [15:0] next_drain;
  logic [7:0]  next_drain_byte;
  logic        next_end_phase;
  logic [1:0]  next_leads;
  logic        second_lead;
  logic        first_resolves;
  logic [15:0] run_plus_one;
  logic [15:0] run_plus_two;
  logic [15:0] run_less_one;
  logic [8:0]  next_lead;

  // placement
  assign total = {2'd0, fill} + {1'b0, chunk_count};
  assign place_shift = 5'd18 - total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
      place_valid <= 1'b0;
    end
    else if (advance) begin
      place_valid <= chunk_valid;
      if (chunk_valid) begin
        fill <= (chunk_start || chunk_end) ? 3'd0 : total[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      place_start <= chunk_start;
      place_end <= chunk_end;
      place_bits <= {8'd0, chunk_bits} << place_shift;
      place_total <= total;
    end
  end

  // byte cut: the window holds fill bits below bit 18, a carry in bit 18
  assign window_sum = window + place_bits;

  always_comb begin
    lead = window_sum[18:10];
    second = window_sum[9:2];
    if (place_total >= 5'd16) begin
      leads = 2'd2;
      window_next = {1'b0, window_sum[1:0], 16'd0};
      remain = place_total - 5'd16;
    end
    else if (place_total >= 5'd8) begin
      leads = 2'd1;
      window_next = {1'b0, window_sum[9:0], 8'd0};
      remain = place_total - 5'd8;
    end
    else begin
      leads = 2'd0;
      window_next = window_sum;
      remain = place_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 19'd0;
      cut_valid <= 1'b0;
    end
    else if (advance) begin
      cut_valid <= place_valid;
      if (place_valid) begin
        window <= (place_start || place_end) ? 19'd0 : window_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cut_start <= place_start;
      cut_end <= place_end;
      cut_leads <= place_valid ? leads : 2'd0;
      cut_lead <= lead;
      cut_second <= second;
      cut_tail <= window_next[17:10];
      cut_tail_valid <= remain != 5'd0;
    end
    else begin
      cut_leads <= next_leads;
      cut_lead <= next_lead;
    end
  end

  // carries and output
  assign out_free = !out_valid || out_ready;

  assign run_plus_one = run + 16'd1;
  assign run_plus_two = run + 16'd2;
  assign run_less_one = run - 16'd1;

  // lead bytes carry their own carry in bit 8: a byte of 0xff without one joins the run,
  // any other byte settles the held byte and the run
  always_comb begin
    emit = 1'b0;
    emit_count = 2'd0;
    emit_bytes = 16'd0;
    emit_start = 1'b0;
    emit_end = 1'b0;
    slot_done = 1'b0;
    next_held_valid = held_valid;
    next_held = held;
    next_run = run;
    next_drain = drain;
    next_drain_byte = drain_byte;
    next_end_phase = end_phase;
    next_leads = cut_leads;
    next_lead = cut_lead;
    second_lead = 1'b0;
    first_resolves = 1'b0;
    if (!out_free) begin
      slot_done = 1'b0;
    end
    else if (drain != 16'd0) begin
      emit = 1'b1;
      emit_bytes = {drain_byte, drain_byte};
      if (drain == 16'd1) begin
        emit_count = 2'd1;
        next_drain = 16'd0;
      end
      else begin
        emit_count = 2'd2;
        next_drain = drain - 16'd2;
      end
    end
    else if (cut_valid && cut_start) begin
      emit = 1'b1;
      emit_start = 1'b1;
      next_held_valid = 1'b0;
      next_run = 16'd0;
      next_end_phase = 1'b0;
      slot_done = 1'b1;
    end
    else if (cut_valid && (cut_leads != 2'd0)) begin
      next_leads = 2'd0;
      slot_done = !cut_end;
      next_held_valid = 1'b1;
      next_held = cut_lead[7:0];
      second_lead = (cut_leads == 2'd2);
      first_resolves = 1'b0;
      if (!held_valid) begin
        next_run = 16'd0;
      end
      else if (cut_lead == 9'h0ff) begin
        next_held = held;
        next_run = run_plus_one;
      end
      else begin
        first_resolves = 1'b1;
        emit = 1'b1;
        emit_count = 2'd1;
        emit_bytes[15:8] = held + {7'd0, cut_lead[8]};
        next_run = 16'd0;
        // the second byte waits until the run has left
        if (run != 16'd0) begin
          next_drain_byte = cut_lead[8] ? 8'h00 : 8'hff;
          emit_bytes[7:0] = next_drain_byte;
          emit_count = 2'd2;
          next_drain = run_less_one;
          second_lead = 1'b0;
          if (cut_leads == 2'd2) begin
            next_leads = 2'd1;
            next_lead = {1'b0, cut_second};
            slot_done = 1'b0;
          end
        end
      end
      // the carry of the second byte is already in the first
      if (second_lead) begin
        if (cut_second == 8'hff) begin
          next_run = (held_valid && !first_resolves) ? run_plus_two : 16'd1;
        end
        else begin
          emit = 1'b1;
          next_held = cut_second;
          next_run = 16'd0;
          if (first_resolves) begin
            emit_count = 2'd2;
            emit_bytes[7:0] = cut_lead[7:0];
          end
          else if (held_valid) begin
            emit_count = 2'd2;
            emit_bytes[15:8] = held;
            emit_bytes[7:0] = 8'hff;
            next_drain_byte = 8'hff;
            next_drain = run;
          end
          else begin
            emit_count = 2'd1;
            emit_bytes[15:8] = cut_lead[7:0];
          end
        end
      end
    end
    else if (cut_valid && cut_end && !end_phase) begin
      // the held byte and its run, then the padded tail with the end
      next_end_phase = 1'b1;
      if (next_held_valid) begin
        emit = 1'b1;
        emit_bytes[15:8] = held;
        emit_count = 2'd1;
        if (run != 16'd0) begin
          emit_bytes[7:0] = 8'hff;
          emit_count = 2'd2;
          next_drain = run - 16'd1;
          next_drain_byte = 8'hff;
        end
      end
      next_held_valid = 1'b0;
      next_run = 16'd0;
    end
    else if (cut_valid && cut_end) begin
      emit = 1'b1;
      emit_end = 1'b1;
      emit_bytes[15:8] = cut_tail;
      emit_count = cut_tail_valid ? 2'd1 : 2'd0;
      next_end_phase = 1'b0;
      slot_done = 1'b1;
    end
    else begin
      slot_done = 1'b1;
    end
  end

  assign advance = slot_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      run <= 16'd0;
      drain <= 16'd0;
      end_phase <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      if (out_free) begin
        out_valid <= emit;
        held_valid <= next_held_valid;
        run <= next_run;
        drain <= next_drain;
        end_phase <= next_end_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      held <= next_held;
      drain_byte <= next_drain_byte;
      out_count <= emit_count;
      out_bytes <= emit_bytes;
      out_start <= emit_start;
      out_end <= emit_end;
    end
  end

  assign idle = !place_valid && !cut_valid && (drain == 16'd0) && !out_valid && !held_valid;

endmodule
