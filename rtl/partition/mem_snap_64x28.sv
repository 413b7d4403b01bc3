module mem_snap_64x28 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  input  logic        test_enable,
  input  logic        test_write_enable,
  input  logic [5:0]  test_address,
  input  logic [27:0] test_write_data,
  output logic [27:0] read_data
);

  logic        macro_enable;
  logic        macro_write_enable;
  logic [5:0]  macro_address;
  logic [27:0] macro_write_data;

  assign macro_enable = bist_mode ? test_enable : enable;
  assign macro_write_enable = bist_mode ? test_write_enable : write_enable;
  assign macro_address = bist_mode ? test_address : address;
  assign macro_write_data = bist_mode ? test_write_data : write_data;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
