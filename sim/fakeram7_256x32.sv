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

  logic [31:0] memory [256];
  logic [31:0] stored;

  int stuck_index;
  logic stuck_value;

  // +stuck_macro=NAME[,NAME...] +stuck_bit=N [+stuck_value=V] puts the
  // stuck-at cell in at run time, for a bench that cannot set the define
  initial begin
    string names;
    int value;
    stuck_index = STUCK_BIT;
    stuck_value = STUCK_VALUE;
    if ($value$plusargs("stuck_macro=%s", names)) begin
      for (int k = 0; k + 15 <= names.len(); k++) begin
        if (names.substr(k, k + 14) == "fakeram7_256x32") begin
          if (!$value$plusargs("stuck_bit=%d", stuck_index)) stuck_index = 0;
          if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
        end
      end
    end
  end

  // stuck-at cell, every word, off unless a bit is named
  always_comb begin
    stored = wd_in;
    if (stuck_index >= 0 && stuck_index < 32) begin
      stored[stuck_index] = stuck_value;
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
