module reset_tree #(
  parameter int COPIES = 10
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] reset_out_n
);

  // one register per destination, placed beside it
  always_ff @(posedge clk) begin
    reset_out_n <= {COPIES{reset_in_n}};
  end

endmodule
