module substream_merger #(
  parameter logic [7:0] FAR = 8'b1100_0011
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   sub_valid,
  output logic [7:0]   sub_ready,
  input  logic [255:0] sub_data,
  input  logic [7:0]   sub_head,
  input  logic [7:0]   sub_last,
  output logic         bs_valid,
  input  logic         bs_ready,
  output logic [127:0] bs_data,
  output logic         bs_head,
  output logic         bs_last,
  output logic         block_sent
);

  logic [7:0]  beat_valid;
  logic [7:0]  beat_ready;
  logic [33:0] beat [8];

  logic [7:0]  request;
  logic [7:0]  masked;
  logic [7:0]  masked_first;
  logic [7:0]  request_first;
  logic [7:0]  pick;
  logic [2:0]  pick_index;
  logic        active_q;
  logic [7:0]  grant_q;
  logic [2:0]  index_q;
  logic [7:0]  mask_q;

  logic        select_valid;
  logic [33:0] select_beat;
  logic        select_head;
  logic        select_last;
  logic [31:0] select_word;
  logic        accept;
  logic        take;
  logic        move;
  logic        block_end;
  logic        full_next;
  logic [31:0] word;
  logic        valid_q;

  logic [31:0] pack_word [4];
  logic [3:0]  slot_q;
  logic        pack_full_q;
  logic        pack_head_q;
  logic        pack_last_q;

  // spine stages: one beside each partition, a second at the merger for the far ones
  for (genvar p = 0; p < 8; p++) begin : g_spine
    logic        near_valid;
    logic        near_ready;
    logic [33:0] near_beat;

    link_in_reg #(
      .WIDTH (34)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (1'b1),
      .in_valid  (sub_valid[p]),
      .in_ready  (sub_ready[p]),
      .in_data   ({sub_head[p], sub_last[p], sub_data[32*p+31:32*p]}),
      .out_valid (near_valid),
      .out_ready (near_ready),
      .out_data  (near_beat)
    );

    if (FAR[p]) begin : g_far
      link_in_reg #(
        .WIDTH (34)
      ) u_far (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (1'b1),
        .in_valid  (near_valid),
        .in_ready  (near_ready),
        .in_data   (near_beat),
        .out_valid (beat_valid[p]),
        .out_ready (beat_ready[p]),
        .out_data  (beat[p])
      );
    end
    else begin : g_close
      assign beat_valid[p] = near_valid;
      assign near_ready = beat_ready[p];
      assign beat[p] = near_beat;
    end
  end

  // round robin over block headers, starting after the partition last served
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      request[p] = beat_valid[p] & beat[p][33];
    end
  end

  assign masked = request & mask_q;
  assign masked_first = masked & (~masked + 8'd1);
  assign request_first = request & (~request + 8'd1);
  assign pick = (masked != 8'd0) ? masked_first : request_first;

  always_comb begin
    pick_index = 3'd0;
    for (int p = 0; p < 8; p++) begin
      if (pick[p]) begin
        pick_index = pick_index | 3'(p);
      end
    end
  end

  // selected beat
  always_comb begin
    select_valid = 1'b0;
    select_beat = 34'd0;
    for (int p = 0; p < 8; p++) begin
      select_valid = select_valid | (beat_valid[p] & grant_q[p]);
      select_beat = select_beat | (beat[p] & {34{grant_q[p]}});
    end
  end

  assign select_head = select_beat[33];
  assign select_last = select_beat[32];
  assign select_word = select_beat[31:0];

  // a full packing register moves out only while the output register is empty,
  // so nothing upstream waits on bs_ready
  assign move = pack_full_q & ~valid_q;
  assign accept = ~pack_full_q | ~valid_q;
  assign beat_ready = grant_q & {8{active_q & accept}};
  assign take = active_q & select_valid & accept;
  assign block_end = take & select_last;
  assign full_next = select_head ? slot_q[1] : (slot_q[3] | select_last);

  // header beat 0 becomes the first word of the output header
  assign word = (select_head && slot_q[0]) ? {index_q, select_word[30:19], select_word[18:8], select_word[31], 5'd0} : select_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      grant_q <= 8'd0;
      index_q <= 3'd0;
      mask_q <= 8'd0;
    end
    else if (!active_q) begin
      if (request != 8'd0) begin
        active_q <= 1'b1;
        grant_q <= pick;
        index_q <= pick_index;
      end
    end
    else if (block_end) begin
      active_q <= 1'b0;
      grant_q <= 8'd0;
      mask_q <= ~(grant_q | (grant_q - 8'd1));
    end
  end

  // packing: four words per beat, unused words 0, slot_q one-hot and at
  // word 0 while the register is full
  // the words load without waiting for the beat's valid, which is late, since
  // a slot written without a beat is written again before it is used
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int k = 0; k < 4; k++) begin
        if (slot_q[k]) begin
          pack_word[k] <= word;
        end
        else if (slot_q[0]) begin
          pack_word[k] <= 32'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 4'b0001;
      pack_full_q <= 1'b0;
      pack_head_q <= 1'b0;
      pack_last_q <= 1'b0;
    end
    else if (take) begin
      slot_q <= full_next ? 4'b0001 : {slot_q[2:0], 1'b0};
      pack_full_q <= full_next;
      pack_head_q <= select_head;
      pack_last_q <= select_last;
    end
    else if (move) begin
      pack_full_q <= 1'b0;
    end
  end

  // output register
  // the reset reaches the valid flop one edge after it is asserted, so the pin
  // is gated by the reset itself and reads 0 in every cycle of the reset
  assign bs_valid = valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      bs_head <= 1'b0;
      bs_last <= 1'b0;
      block_sent <= 1'b0;
    end
    else begin
      valid_q <= move | (valid_q & ~bs_ready);
      if (move) begin
        bs_head <= pack_head_q;
        bs_last <= pack_last_q;
      end
      block_sent <= valid_q & bs_ready & bs_last;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      bs_data <= {pack_word[0], pack_word[1], pack_word[2], pack_word[3]};
    end
  end

endmodule
