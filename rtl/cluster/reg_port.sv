module reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic        port_reset_core_n;
  logic        request_q;
  logic        request_core;
  logic        acknowledge_q;
  logic        acknowledge_port;
  logic        armed_q;
  logic        in_reset_q;
  logic        start;
  logic        done;
  logic [31:0] read_data_q;

  // the port's reset clears the core side too, while the core reset stays in
  // clk, so it can neither cancel nor repeat an acknowledge
  reset_sync u_port_reset_core (
    .clk         (clk),
    .reset_in_n  (reg_reset_n),
    .reset_out_n (port_reset_core_n)
  );

  // request level to the core, acknowledge level back
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (port_reset_core_n),
    .d     (request_q),
    .q     (request_core)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (acknowledge_q),
    .q     (acknowledge_port)
  );

  // port side
  // a request held through reg_rst_n was cancelled, so it is not taken up again
  // until reg_req has been seen low during or after the reset
  assign start = reg_req & armed_q & ~request_q & ~acknowledge_port;
  assign done = request_q & acknowledge_port;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      in_reset_q <= 1'b1;
      armed_q <= ~reg_req | (armed_q & in_reset_q);
      request_q <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      in_reset_q <= 1'b0;
      armed_q <= ~reg_req | (armed_q & ~start);
      request_q <= start | (request_q & reg_req);
      reg_ack <= done;
    end
  end

  // held without reset, so a late core access still reads stable fields
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_rdata <= 32'd0;
    end
    else if (done) begin
      reg_rdata <= read_data_q;
    end
  end

  // core side: the acknowledge cannot rise during the core reset, so an access
  // waiting for the core is performed in the first cycle after it, and one
  // performed just before it is not performed again. It still falls with the
  // request, so the handshake of an acknowledged access ends during the reset.
  assign access = request_core & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!port_reset_core_n) begin
      acknowledge_q <= 1'b0;
    end
    else begin
      acknowledge_q <= request_core & (acknowledge_q | core_reset_n);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= read_data;
    end
  end

endmodule
