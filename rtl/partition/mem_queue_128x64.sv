module mem_queue_128x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        test_enable,
  input  logic        test_write_enable,
  input  logic [6:0]  test_address,
  input  logic [63:0] test_write_data,
  output logic [63:0] read_data
);

  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;

  // the test port reads and writes through the same address
  assign macro_write_enable = bist_mode ? (test_enable & test_write_enable) : write_enable;
  assign macro_write_address = bist_mode ? test_address : write_address;
  assign macro_write_data = bist_mode ? test_write_data : write_data;
  assign macro_read_enable = bist_mode ? (test_enable & ~test_write_enable) : read_enable;
  assign macro_read_address = bist_mode ? test_address : read_address;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data)
  );

endmodule
