module reg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,
  output logic        start_request,
  input  logic [7:0]  idle,
  input  logic [7:0]  done,
  input  logic [39:0] fail,
  input  logic        refused,
  input  logic [23:0] sts_error,
  input  logic        block_sent,
  input  logic [95:0] row_tag,
  input  logic [7:0]  row_seen
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_BIST_FAIL_LOW = 6'h03;
  localparam logic [5:0] ADDR_BIST_FAIL_HIGH = 6'h04;
  localparam logic [5:0] ADDR_ERROR = 6'h05;
  localparam logic [5:0] ADDR_SCRATCH = 6'h06;
  localparam logic [5:0] ADDR_BLOCKS = 6'h07;
  localparam logic [5:0] ADDR_ROW_TAG_01 = 6'h08;
  localparam logic [5:0] ADDR_ROW_TAG_23 = 6'h09;
  localparam logic [5:0] ADDR_ROW_TAG_45 = 6'h0a;
  localparam logic [5:0] ADDR_ROW_TAG_67 = 6'h0b;

  localparam logic [31:0] ID_VALUE = 32'h4341_4243;

  logic        write;
  logic [23:0] error_q;
  logic [31:0] scratch_q;
  logic        block_sent_q;
  logic [31:0] blocks_q;
  logic        lower_full_q;

  assign write = access & access_write;
  assign start_request = write & (access_addr == ADDR_CONTROL) & access_wdata[0];

  // error flags, one register stage along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 24'd0;
    end
    else begin
      error_q <= sts_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= 32'd0;
    end
    else if (write && access_addr == ADDR_SCRATCH) begin
      scratch_q <= access_wdata;
    end
  end

  // block count, the pulse crosses the spine in its own stage
  // the count is split in halves, the carry into the upper half is known one
  // increment ahead, and increments are at least two cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent_q <= 1'b0;
      blocks_q <= 32'd0;
      lower_full_q <= 1'b0;
    end
    else begin
      block_sent_q <= block_sent;
      if (block_sent_q) begin
        blocks_q[15:0] <= blocks_q[15:0] + 16'd1;
        lower_full_q <= blocks_q[15:0] == 16'hfffe;
        if (lower_full_q) begin
          blocks_q[31:16] <= blocks_q[31:16] + 16'd1;
        end
      end
    end
  end

  always_comb begin
    case (access_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {15'd0, refused, done, idle};
      ADDR_BIST_FAIL_LOW: read_data = {2'd0, fail[29:0]};
      ADDR_BIST_FAIL_HIGH: read_data = {22'd0, fail[39:30]};
      ADDR_ERROR: read_data = {8'd0, error_q};
      ADDR_SCRATCH: read_data = scratch_q;
      ADDR_BLOCKS: read_data = blocks_q;
      ADDR_ROW_TAG_01: read_data = {row_seen[1], 3'd0, row_tag[23:12], row_seen[0], 3'd0, row_tag[11:0]};
      ADDR_ROW_TAG_23: read_data = {row_seen[3], 3'd0, row_tag[47:36], row_seen[2], 3'd0, row_tag[35:24]};
      ADDR_ROW_TAG_45: read_data = {row_seen[5], 3'd0, row_tag[71:60], row_seen[4], 3'd0, row_tag[59:48]};
      ADDR_ROW_TAG_67: read_data = {row_seen[7], 3'd0, row_tag[95:84], row_seen[6], 3'd0, row_tag[83:72]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
