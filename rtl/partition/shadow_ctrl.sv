module shadow_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take_req,
  input  logic [7:0]  take_ctu,
  input  logic        est_idle,
  input  logic        copy_busy,
  output logic        take_ack,
  output logic        est_hold,
  output logic        shadow_take,
  output logic [11:0] shadow_seq,
  output logic [7:0]  shadow_ctu
);

  logic grant;

  // est_hold stops new candidates at once, so est_idle in the same cycle is final
  assign est_hold = take_req;
  assign grant = take_req && est_idle && !copy_busy && !take_ack;
  assign shadow_take = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ack <= 1'b0;
      shadow_seq <= 12'd0;
      shadow_ctu <= 8'd255;
    end
    else begin
      take_ack <= grant;
      if (grant) begin
        shadow_seq <= shadow_seq + 12'd1;
        shadow_ctu <= take_ctu;
      end
    end
  end

endmodule
