module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // no scan flop has an asynchronous reset, so assertion is synchronous too
  // and the clock must run while the reset is asserted
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_in_n),
    .q     (reset_out_n)
  );

endmodule
