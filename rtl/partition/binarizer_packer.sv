module binarizer_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chunk_valid,
  output logic        chunk_ready,
  input  logic [63:0] chunk,
  output logic        q_valid,
  input  logic        q_ready,
  output logic [63:0] q_data,
  output logic        held
);

  logic [63:0] pending;
  logic        pending_valid;
  logic        out_ready;
  logic        emit;
  logic [63:0] emit_data;
  logic        accept;
  logic        pending_open;
  logic        pending_closed;
  logic        chunk_bypass;
  logic [7:0]  joined;
  logic [3:0]  total;
  logic [63:0] filled;
  logic [63:0] rest;

  // queue entry fields: [63:62] type, [61] regular bin, [51:49] bypass count, [48:45] bypass bins
  assign pending_open = pending_valid & (pending[63:62] == 2'd0) & (pending[51:49] != 3'd4);
  assign pending_closed = pending_valid & ((pending[63:62] != 2'd0) | (pending[51:49] == 3'd4));
  assign chunk_bypass = (chunk[63:62] == 2'd0) & ~chunk[61];
  assign joined = {pending[48:45], 4'd0} | ({chunk[48:45], 4'd0} >> pending[51:49]);
  assign total = {1'b0, pending[51:49]} + {1'b0, chunk[51:49]};

  assign chunk_ready = out_ready;
  assign accept = chunk_valid & out_ready;

  always_comb begin
    filled = pending;
    filled[51:49] = 3'd4;
    filled[48:45] = joined[7:4];
    rest = '0;
    rest[51:49] = 3'(total - 4'd4);
    rest[48:45] = joined[3:0];
  end

  always_comb begin
    emit = 1'b0;
    emit_data = pending;
    if (accept) begin
      if (chunk_bypass && pending_open) begin
        emit = total > 4'd4;
        emit_data = filled;
      end
      else begin
        emit = pending_valid;
      end
    end
    else begin
      emit = pending_closed & out_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end
    else if (accept) begin
      pending_valid <= 1'b1;
    end
    else if (emit) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (chunk_bypass && pending_open) begin
        if (total > 4'd4) begin
          pending <= rest;
        end
        else begin
          pending[51:49] <= total[2:0];
          pending[48:45] <= joined[7:4];
        end
      end
      else begin
        pending <= chunk;
      end
    end
  end

  link_in_reg #(
    .WIDTH(64)
  ) out_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(emit),
    .in_ready(out_ready),
    .in_data(emit_data),
    .out_valid(q_valid),
    .out_ready(q_ready),
    .out_data(q_data)
  );

  assign held = pending_valid | q_valid;

endmodule
