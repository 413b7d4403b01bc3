// the default comes from a define, because a bench cannot reach a parameter
// this deep in Verilator (defparam takes one level only)
`ifndef FAKERAM7_256X32_STUCK_BIT
`define FAKERAM7_256X32_STUCK_BIT -1
`endif

module fakeram7_256x32 #(
  parameter int STUCK_BIT = `FAKERAM7_256X32_STUCK_BIT,
  parameter bit STUCK_VALUE = 1'b0
) (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int FAULT_INDEX = (STUCK_BIT >= 0) ? STUCK_BIT : 0;

  logic [31:0] memory [256];
  logic [31:0] stored;

  // stuck-at cell, every word, off unless STUCK_BIT names a bit
  always_comb begin
    stored = wd_in;
    if (STUCK_BIT >= 0) begin
      stored[FAULT_INDEX] = STUCK_VALUE;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= stored;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
