module binarizer_expand
  import binarizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        item_valid,
  output logic        item_ready,
  input  item_t       item,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [63:0] chunk,
  output logic        held
);

  // stage registers
  logic        level_valid;
  item_t       level_item;
  logic        remaining_valid;
  item_t       remaining_item;
  logic        golomb_valid;
  item_t       golomb_item;
  logic        align_valid;
  item_t       align_item;
  logic        merge_valid;
  logic [1:0]  merge_kind;
  logic [24:0] merge_payload;
  logic [39:0] merge_suffix;
  logic [5:0]  merge_ones;
  logic [5:0]  merge_shift;
  logic [5:0]  merge_length;
  logic        out_valid;
  logic [1:0]  out_kind;
  logic [24:0] out_payload;
  logic [39:0] out_bins;
  logic [5:0]  out_length;
  logic        out_first;
  logic        out_final;

  logic        advance;
  logic        out_has_bins;
  logic [2:0]  out_count;
  item_t       remaining_next;
  item_t       golomb_next;
  item_t       direct_next;
  logic [15:0] rice_mask;
  logic [4:0]  msb;
  logic [39:0] bin_string;

  assign out_has_bins = (out_kind != ENTRY_BINS) | (out_first & out_payload[24]) | (out_length != 6'd0);
  assign chunk_valid = out_valid & out_has_bins;
  assign advance = ~out_valid | (out_final & (chunk_ready | ~out_has_bins));
  assign item_ready = advance;
  assign held = level_valid | remaining_valid | golomb_valid | align_valid | merge_valid | out_valid;

  // coeff_abs_level_remaining is the level less baseLevel
  always_comb begin
    remaining_next = level_item;
    if (level_item.desc.kind == DESC_REMAINING) begin
      remaining_next.desc.value = level_item.desc.value - {15'd0, level_item.desc.length[1:0]};
    end
  end

  // coeff_abs_level_remaining: prefix and rice suffix, or four ones and EG(c + 1)
  always_comb begin
    golomb_next = remaining_item;
    rice_mask = 16'hFFFF << (remaining_item.desc.ones[2:0] + 3'd2);
    if (remaining_item.desc.kind == DESC_REMAINING) begin
      if ((remaining_item.desc.value[15:0] & rice_mask) == 16'd0) begin
        golomb_next.desc.kind = DESC_DIRECT;
        golomb_next.desc.ones = {4'd0, 2'(remaining_item.desc.value[5:0] >> remaining_item.desc.ones[2:0])};
        golomb_next.desc.zero = 1'b1;
        golomb_next.desc.length = {2'd0, remaining_item.desc.ones[2:0]};
      end
      else begin
        golomb_next.desc.kind = DESC_EXP_GOLOMB;
        golomb_next.desc.ones = 6'd3 - {3'd0, remaining_item.desc.ones[2:0]};
        golomb_next.desc.value = remaining_item.desc.value - (17'd2 << remaining_item.desc.ones[2:0]);
      end
    end
  end

  // exp-golomb: ones before the zero follow the position of the leading one of u
  always_comb begin
    msb = 5'd0;
    for (int index = 1; index < 17; index++) begin
      if (golomb_item.desc.value[index]) begin
        msb = 5'(index);
      end
    end
    direct_next = golomb_item;
    if (golomb_item.desc.kind == DESC_EXP_GOLOMB) begin
      direct_next.desc.kind = DESC_DIRECT;
      direct_next.desc.ones = {1'b0, msb} + golomb_item.desc.ones;
      direct_next.desc.zero = 1'b1;
      direct_next.desc.length = msb;
    end
  end

  assign bin_string = ~(40'hFF_FFFF_FFFF >> merge_ones) | (merge_suffix >> merge_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      remaining_valid <= 1'b0;
      golomb_valid <= 1'b0;
      align_valid <= 1'b0;
      merge_valid <= 1'b0;
    end
    else if (advance) begin
      level_valid <= item_valid;
      remaining_valid <= level_valid;
      golomb_valid <= remaining_valid;
      align_valid <= golomb_valid;
      merge_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      level_item <= item;
      remaining_item <= remaining_next;
      golomb_item <= golomb_next;
      align_item <= direct_next;
      merge_kind <= align_item.kind;
      merge_payload <= align_item.kind == ENTRY_BINS ? {align_item.regular, 15'd0} : align_item.desc[24:0];
      merge_ones <= align_item.desc.ones;
      merge_shift <= align_item.desc.ones + {5'd0, align_item.desc.zero};
      if (align_item.desc.kind == DESC_NONE) begin
        merge_ones <= 6'd0;
        merge_suffix <= 40'd0;
        merge_length <= 6'd0;
      end
      else begin
        merge_suffix <= {align_item.desc.value[15:0], 24'd0} << (5'd16 - align_item.desc.length);
        merge_length <= align_item.desc.ones + {5'd0, align_item.desc.zero} + {1'b0, align_item.desc.length};
      end
    end
  end

  // shift out four bypass bins a cycle
  assign out_count = out_length > 6'd4 ? 3'd4 : out_length[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else if (advance) begin
      out_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_kind <= merge_kind;
      out_payload <= merge_payload;
      out_bins <= bin_string;
      out_length <= merge_length;
      out_first <= 1'b1;
      out_final <= merge_length <= 6'd4;
    end
    else if (chunk_ready) begin
      out_bins <= out_bins << 4;
      out_length <= out_length - {3'd0, out_count};
      out_first <= 1'b0;
      out_final <= out_length <= 6'd8;
    end
  end

  always_comb begin
    chunk = '0;
    chunk[63:62] = out_kind;
    if (out_kind == ENTRY_BINS) begin
      if (out_first) begin
        chunk[61:52] = out_payload[24:15];
      end
      chunk[51:49] = out_count;
      chunk[48:45] = out_bins[39:36];
    end
    else begin
      chunk[61:37] = out_payload;
    end
  end

endmodule
