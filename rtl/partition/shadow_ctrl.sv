module shadow_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        take_req,
  input  logic [7:0]  take_ctu,
  input  logic [1:0]  copy_open,
  input  logic        copy_busy,
  output logic        take_ack,
  output logic        shadow_take,
  output logic        current_copy,
  output logic [23:0] copy_seq,
  output logic [15:0] copy_ctu
);

  logic grant;

  // a retake writes the copy that is not current, once no accepted candidate reads it
  assign grant = take_req && !copy_open[!current_copy] && !copy_busy && !take_ack;
  assign shadow_take = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ack <= 1'b0;
      current_copy <= 1'b0;
      copy_seq <= 24'd0;
      copy_ctu <= {8'd255, 8'd255};
    end
    else begin
      take_ack <= grant;
      if (grant) begin
        current_copy <= !current_copy;
        if (current_copy) begin
          copy_seq[11:0] <= copy_seq[23:12] + 12'd1;
          copy_ctu[7:0] <= take_ctu;
        end
        else begin
          copy_seq[23:12] <= copy_seq[11:0] + 12'd1;
          copy_ctu[15:8] <= take_ctu;
        end
      end
    end
  end

endmodule
