module rate_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [51:0] beat_data,
  input  logic        beat_copy,
  input  logic [23:0] copy_seq,
  input  logic [15:0] copy_ctu,
  output logic        space,
  output logic        open,
  output logic [1:0]  copy_open,
  output logic [7:0]  rd_idx,
  output logic        rd_copy,
  input  logic [6:0]  rd_state,
  output logic        result_valid,
  output logic [55:0] result_data,
  input  logic        result_taken,
  output logic        bad_index
);

  localparam logic [1:0] KIND_REGULAR = 2'd0;
  localparam logic [1:0] KIND_BYPASS = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd2;
  localparam logic [1:0] KIND_BAD = 2'd3;

  logic        lane_clk;
  logic        request_open;
  logic        active;

  // beat buffer: tag, last, bin count and bins, with the candidate's copy
  logic [51:0] entry [2];
  logic [1:0]  entry_copy;
  logic        candidate_copy;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [51:0] head;
  logic        head_copy;
  logic [1:0]  bin_index;
  logic [2:0]  bin_count;
  logic [8:0]  bin;
  logic        beat_done;
  logic        candidate_done;
  logic        last_in_flight;
  logic        issue;
  logic        in_candidate;
  logic [1:0]  bin_kind;

  // pipeline: s1 reads the shadow, s3 looks up the cost, s4 adds
  logic        s1_valid, s2_valid, s3_valid, s4_valid;
  logic [1:0]  s1_kind, s2_kind, s3_kind;
  logic        s1_value, s2_value, s3_value;
  logic        s1_first, s2_first, s3_first, s4_first;
  logic        s1_last, s2_last, s3_last, s4_last;
  logic [11:0] cost;
  logic [11:0] s4_cost;
  logic [23:0] sum;
  logic [23:0] sum_next;
  logic [11:0] close_tag;
  logic [11:0] close_seq;
  logic [7:0]  close_ctu;
  logic        closed;

  // the lane clock runs only while the lane holds work
  assign active = (count != 2'd0) || s1_valid || s2_valid || s3_valid || s4_valid || result_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active || beat_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  assign space = count != 2'd2;
  assign open = request_open || (count != 2'd0) || s1_valid || s2_valid || s3_valid || s4_valid;

  // a copy is in use from the first beat until the last bin has read it
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    assign copy_open[copy] = (request_open && (candidate_copy == 1'(copy)))
                           || ((count != 2'd0) && (entry_copy[read_pointer] == 1'(copy)))
                           || ((count == 2'd2) && (entry_copy[!read_pointer] == 1'(copy)))
                           || (s1_valid && (rd_copy == 1'(copy)));
  end

  // bin selection
  assign head = entry[read_pointer];
  assign head_copy = entry_copy[read_pointer];
  assign bin_count = head[38:36];
  assign bin = head[9 * bin_index +: 9];
  assign beat_done = ({1'b0, bin_index} + 3'd1) >= bin_count;
  assign candidate_done = beat_done && head[39];
  assign last_in_flight = (s1_valid && s1_last) || (s2_valid && s2_last) || (s3_valid && s3_last) || (s4_valid && s4_last);
  assign issue = (count != 2'd0) && !(candidate_done && (result_valid || last_in_flight));

  always_comb begin
    if (bin[8:1] == 8'd255) begin
      bin_kind = KIND_BYPASS;
    end
    else if (bin[8:1] == 8'd254) begin
      bin_kind = KIND_TERMINATE;
    end
    else if (bin[8:1] < 8'(cabac_pkg::NUM_CTX)) begin
      bin_kind = KIND_REGULAR;
    end
    else begin
      bin_kind = KIND_BAD;
    end
  end

  // every beat of a candidate takes the copy of its first beat
  always_ff @(posedge lane_clk) begin
    if (beat_valid) begin
      entry[write_pointer] <= beat_data;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (beat_valid) begin
      entry_copy[write_pointer] <= request_open ? candidate_copy : beat_copy;
      if (!request_open) begin
        candidate_copy <= beat_copy;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      bin_index <= 2'd0;
      in_candidate <= 1'b0;
      request_open <= 1'b0;
    end
    else begin
      if (beat_valid) begin
        write_pointer <= ~write_pointer;
        request_open <= !beat_data[39];
      end
      if (issue) begin
        in_candidate <= !candidate_done;
        if (beat_done) begin
          bin_index <= 2'd0;
          read_pointer <= ~read_pointer;
        end
        else begin
          bin_index <= bin_index + 2'd1;
        end
      end
      count <= count + {1'b0, beat_valid} - {1'b0, issue && beat_done};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (issue) begin
      rd_copy <= head_copy;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end
    else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (issue) begin
      s1_kind <= bin_kind;
      s1_value <= bin[0];
      s1_first <= !in_candidate;
      s1_last <= candidate_done;
      rd_idx <= (bin_kind == KIND_REGULAR) ? bin[8:1] : 8'd0;
    end
    if (issue && candidate_done) begin
      close_tag <= head[51:40];
      close_seq <= head_copy ? copy_seq[23:12] : copy_seq[11:0];
      close_ctu <= head_copy ? copy_ctu[15:8] : copy_ctu[7:0];
    end
    s2_kind <= s1_kind;
    s2_value <= s1_value;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s3_kind <= s2_kind;
    s3_value <= s2_value;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s4_cost <= cost;
    s4_first <= s3_first;
    s4_last <= s3_last;
  end

  // bin cost in 1/256 bit
  always_comb begin
    case (s3_kind)
      KIND_REGULAR: cost = cabac_pkg::bin_cost(rd_state[6:1], s3_value == rd_state[0]);
      KIND_BYPASS: cost = 12'd256;
      KIND_TERMINATE: cost = s3_value ? 12'd1792 : 12'd0;
      default: cost = 12'd0;
    endcase
  end

  assign sum_next = (s4_first ? 24'd0 : sum) + {12'd0, s4_cost};
  assign closed = s4_valid && s4_last;
  assign bad_index = s1_valid && (s1_kind == KIND_BAD);

  always_ff @(posedge lane_clk) begin
    if (s4_valid) begin
      sum <= sum_next;
    end
    if (closed) begin
      result_data <= {close_tag, close_seq, close_ctu, sum_next};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end
    else if (closed) begin
      result_valid <= 1'b1;
    end
    else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

endmodule
