module arith_coder_low (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_add,
  input  logic [8:0]  in_addend,
  input  logic [3:0]  in_shift,
  input  logic [8:0]  in_range,
  input  logic [3:0]  in_bypass_value,
  input  logic        in_flush,
  output logic        chunk_valid,
  output logic        chunk_start,
  output logic        chunk_end,
  output logic [10:0] chunk_bits,
  output logic [3:0]  chunk_count,
  output logic        idle
);

  // product stage: bypass bins times the range
  logic        product_valid;
  logic        product_start;
  logic        product_add;
  logic [8:0]  product_addend;
  logic [3:0]  product_shift;
  logic [8:0]  product_range;
  logic [3:0]  product_bypass_value;
  logic        product_flush;
  logic [8:0]  product_used_addend;
  logic [12:0] product_value;

  // stage A3: low
  logic        a3_valid;
  logic        a3_start;
  logic [8:0]  a3_addend;
  logic [3:0]  a3_shift;
  logic [20:0] a3_offset;
  logic        a3_flush;

  logic [9:0]  low;
  logic        first_bit;
  logic [10:1] low_sum;
  logic [20:0] low_full;
  logic [3:0]  count;
  logic [3:0]  count_out;
  logic [10:0] bits;
  logic [9:0]  low_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      a3_valid <= 1'b0;
    end
    else if (advance) begin
      product_valid <= in_valid;
      a3_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_start <= in_start;
      product_add <= in_add;
      product_addend <= in_addend;
      product_shift <= in_shift;
      product_range <= in_range;
      product_bypass_value <= in_bypass_value;
      product_flush <= in_flush;
    end
  end

  assign product_used_addend = product_add ? product_addend : 9'd0;
  assign product_value = product_bypass_value * product_range;

  always_ff @(posedge clk) begin
    if (advance) begin
      a3_start <= product_start;
      a3_addend <= product_used_addend;
      a3_shift <= product_shift;
      a3_offset <= ({12'd0, product_used_addend} << product_shift) + {8'd0, product_value};
      a3_flush <= product_flush;
    end
  end

  // low = ((low + addend) << shift) + bypass bins * range, bits above 10 leave as the chunk;
  // all but low is summed one stage ahead
  assign low_sum = 10'(({1'b0, low} + {2'd0, a3_addend}) >> 1);
  assign low_full = ({11'd0, low} << a3_shift) + a3_offset;

  // flush: PutBit(low >> 9), then ((low >> 7) & 3) | 1, taken from the sum before the shift by 7
  always_comb begin
    if (a3_flush) begin
      bits = {low_sum[10:1], 1'b1};
      count = 4'd10;
      low_next = 10'd0;
    end
    else begin
      bits = low_full[20:10];
      count = a3_shift;
      low_next = low_full[9:0];
    end
  end

  // the first bit is always 0 and never takes a carry, so it is dropped by count alone
  assign count_out = (first_bit && (count != 4'd0)) ? count - 4'd1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end
    else if (advance) begin
      chunk_valid <= a3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chunk_start <= a3_start;
      chunk_end <= a3_flush;
      chunk_bits <= bits;
      chunk_count <= count_out;
    end
  end

  assign idle = !product_valid && !a3_valid && !chunk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 10'd0;
      first_bit <= 1'b1;
    end
    else if (advance && a3_valid) begin
      if (a3_start) begin
        low <= 10'd0;
        first_bit <= 1'b1;
      end
      else begin
        low <= low_next;
        if (count != 4'd0) begin
          first_bit <= 1'b0;
        end
      end
    end
  end

endmodule
