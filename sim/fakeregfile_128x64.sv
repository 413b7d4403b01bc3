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

  logic [63:0] memory [128];
  logic [63:0] stored;

  int stuck_index;
  logic stuck_value;

  // a netlist path may print with the backslash and space of an escaped name
  function automatic bit instance_named();
    string path;
    string plain;
    string text;
    if (!$value$plusargs("stuck_instance=%s", text)) return 1'b1;
    path = $sformatf("%m");
    plain = "";
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] != "\\" && path[k] != " ") plain = {plain, path.substr(k, k)};
    end
    for (int k = 0; k + text.len() <= plain.len(); k++) begin
      if (plain.substr(k, k + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  // +stuck_macro=NAME[,NAME...] +stuck_bit=N [+stuck_value=V] puts the
  // stuck-at cell in at run time, for a bench that cannot set the define.
  // +stuck_instance=TEXT keeps it to the instances whose path contains TEXT
  initial begin
    string names;
    int value;
    stuck_index = STUCK_BIT;
    stuck_value = STUCK_VALUE;
    if ($value$plusargs("stuck_macro=%s", names)) begin
      for (int k = 0; k + 18 <= names.len(); k++) begin
        if (names.substr(k, k + 17) == "fakeregfile_128x64" && instance_named()) begin
          if (!$value$plusargs("stuck_bit=%d", stuck_index)) stuck_index = 0;
          if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
        end
      end
    end
  end

  // masked write, then the stuck-at cell, off unless a bit is named
  always_comb begin
    stored = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (stuck_index >= 0 && stuck_index < 64) begin
      stored[stuck_index] = stuck_value;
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
