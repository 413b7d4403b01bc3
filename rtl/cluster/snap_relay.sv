module snap_relay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [27:0] in_data,
  input  logic [11:0] in_row,
  output logic        in_credit,
  output logic        out_valid,
  output logic [27:0] out_data,
  output logic [11:0] out_row,
  input  logic        out_credit
);

  // forward words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_row <= in_row;
  end

  // credit back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end
    else begin
      in_credit <= out_credit;
    end
  end

endmodule
