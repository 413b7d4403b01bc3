// the default comes from a define, because a bench cannot reach a parameter
// this deep in Verilator (defparam takes one level only)
`ifndef FAKEREGFILE_128X64_STUCK_BIT
`define FAKEREGFILE_128X64_STUCK_BIT -1
`endif

module fakeregfile_128x64 #(
  parameter int STUCK_BIT = `FAKEREGFILE_128X64_STUCK_BIT,
  parameter bit STUCK_VALUE = 1'b0
) (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam int FAULT_INDEX = (STUCK_BIT >= 0) ? STUCK_BIT : 0;

  logic [63:0] memory [128];
  logic [63:0] stored;

  // masked write, then the stuck-at cell, off unless STUCK_BIT names a bit
  always_comb begin
    stored = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (STUCK_BIT >= 0) begin
      stored[FAULT_INDEX] = STUCK_VALUE;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= stored;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
