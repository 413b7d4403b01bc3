module row_tag_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [11:0] word_row,
  output logic [11:0] tag,
  output logic        seen
);

  // row of the last snapshot word through the relay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= 12'd0;
      seen <= 1'b0;
    end
    else if (word_valid) begin
      tag <= word_row;
      seen <= 1'b1;
    end
  end

endmodule
