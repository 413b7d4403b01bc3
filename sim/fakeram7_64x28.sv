// the default comes from a define, because a bench cannot reach a parameter
// this deep in Verilator (defparam takes one level only)
`ifndef FAKERAM7_64X28_STUCK_BIT
`define FAKERAM7_64X28_STUCK_BIT -1
`endif

module fakeram7_64x28 #(
  parameter int STUCK_BIT = `FAKERAM7_64X28_STUCK_BIT,
  parameter bit STUCK_VALUE = 1'b0
) (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];
  logic [27:0] stored;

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
      for (int k = 0; k + 14 <= names.len(); k++) begin
        if (names.substr(k, k + 13) == "fakeram7_64x28" && instance_named()) begin
          if (!$value$plusargs("stuck_bit=%d", stuck_index)) stuck_index = 0;
          if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
        end
      end
    end
  end

  // stuck-at cell, every word, off unless a bit is named
  always_comb begin
    stored = wd_in;
    if (stuck_index >= 0 && stuck_index < 28) begin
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
