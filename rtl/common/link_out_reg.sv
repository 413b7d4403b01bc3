module link_out_reg #(
  parameter int WIDTH = 56,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             load;
  logic             accept;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // out_ready comes straight from the port and drives only the output
  // register's load, so no beat is lost or repeated. The skid entry keeps
  // in_ready registered and away from the port.
  assign load = !out_valid || out_ready;
  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (load) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end
    else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // the top RESET_BITS of the data are framing flags, known from reset on
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (bit_index >= WIDTH - RESET_BITS && !rst_n) begin
        out_data[bit_index] <= 1'b0;
      end
      else if (load && skid_valid) begin
        out_data[bit_index] <= skid_data[bit_index];
      end
      else if (load && accept) begin
        out_data[bit_index] <= in_data[bit_index];
      end
    end
    if (!load && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
