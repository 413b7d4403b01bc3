module bin_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        busy,
  input  logic        test_enable,
  input  logic        test_write_enable,
  input  logic [6:0]  test_address,
  input  logic [63:0] test_write_data,
  output logic [63:0] test_read_data
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        push;
  logic        issue;
  logic        in_flight;
  logic [63:0] read_data;
  logic [63:0] entry [2];
  logic        entry_write;
  logic        entry_read;
  logic [1:0]  count;
  logic        pop;
  logic        stored_empty;
  logic        full;

  // macro contents
  assign stored_empty = write_pointer == read_pointer;
  assign full = (write_pointer[6:0] == read_pointer[6:0]) && (write_pointer[7] != read_pointer[7]);
  assign in_ready = !full;
  assign push = in_valid & !full;

  // two-entry output register behind the one-cycle macro read
  assign out_valid = count != 2'd0;
  assign out_data = entry[entry_read];
  assign pop = out_valid & out_ready;
  assign issue = !stored_empty && ((({1'b0, count} + {2'b00, in_flight}) < 3'd2) || pop);

  assign busy = !stored_empty || in_flight || out_valid;
  assign test_read_data = read_data;

  mem_queue_128x64 u_memory (
    .clk               (clk),
    .bist_mode         (bist_mode),
    .write_enable      (push),
    .write_address     (write_pointer[6:0]),
    .write_data        (in_data),
    .read_enable       (issue),
    .read_address      (read_pointer[6:0]),
    .test_enable       (test_enable),
    .test_write_enable (test_write_enable),
    .test_address      (test_address),
    .test_write_data   (test_write_data),
    .read_data         (read_data)
  );

  always_ff @(posedge clk) begin
    if (in_flight) begin
      entry[entry_write] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      in_flight <= 1'b0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      count <= 2'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      in_flight <= issue;
      if (in_flight) begin
        entry_write <= ~entry_write;
      end
      if (pop) begin
        entry_read <= ~entry_read;
      end
      count <= count + {1'b0, in_flight} - {1'b0, pop};
    end
  end

endmodule
