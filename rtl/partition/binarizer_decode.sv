module binarizer_decode
  import cabac_pkg::*;
  import binarizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        next_valid,
  input  logic [63:0] next_word,
  input  logic        take,
  output logic        work_valid,
  output work_t       work,
  output logic        held,
  output logic        bad_word
);

  localparam logic [5:0] KIND_ROW_START = 6'h00;
  localparam logic [5:0] KIND_CTU_START = 6'h01;
  localparam logic [5:0] KIND_CTU_END = 6'h02;
  localparam logic [5:0] KIND_SAO_MERGE = 6'h10;
  localparam logic [5:0] KIND_SAO_TYPE = 6'h11;
  localparam logic [5:0] KIND_SAO_OFFSET = 6'h12;
  localparam logic [5:0] KIND_SAO_SIGN = 6'h13;
  localparam logic [5:0] KIND_SAO_BAND = 6'h14;
  localparam logic [5:0] KIND_SAO_CLASS = 6'h15;
  localparam logic [5:0] KIND_SPLIT_CU = 6'h18;
  localparam logic [5:0] KIND_CU_START = 6'h19;
  localparam logic [5:0] KIND_CU_SKIP = 6'h1A;
  localparam logic [5:0] KIND_PRED_MODE = 6'h1B;
  localparam logic [5:0] KIND_PART_MODE = 6'h1C;
  localparam logic [5:0] KIND_PREV_INTRA = 6'h1D;
  localparam logic [5:0] KIND_MPM_IDX = 6'h1E;
  localparam logic [5:0] KIND_REM_INTRA = 6'h1F;
  localparam logic [5:0] KIND_CHROMA_PRED = 6'h20;
  localparam logic [5:0] KIND_RQT_ROOT_CBF = 6'h21;
  localparam logic [5:0] KIND_MERGE_FLAG = 6'h22;
  localparam logic [5:0] KIND_MERGE_IDX = 6'h23;
  localparam logic [5:0] KIND_INTER_PRED = 6'h24;
  localparam logic [5:0] KIND_REF_IDX = 6'h25;
  localparam logic [5:0] KIND_MVP_FLAG = 6'h26;
  localparam logic [5:0] KIND_MVD_GREATER0 = 6'h27;
  localparam logic [5:0] KIND_MVD_GREATER1 = 6'h28;
  localparam logic [5:0] KIND_MVD_MINUS2 = 6'h29;
  localparam logic [5:0] KIND_MVD_SIGN = 6'h2A;
  localparam logic [5:0] KIND_SPLIT_TRANSFORM = 6'h2B;
  localparam logic [5:0] KIND_CBF_LUMA = 6'h2C;
  localparam logic [5:0] KIND_CBF_CHROMA = 6'h2D;
  localparam logic [5:0] KIND_QP_DELTA_ABS = 6'h2E;
  localparam logic [5:0] KIND_QP_DELTA_SIGN = 6'h2F;
  localparam logic [5:0] KIND_LAST_POS = 6'h31;
  localparam logic [5:0] KIND_SUBBLOCK = 6'h32;
  localparam logic [5:0] KIND_COEFF = 6'h33;

  function automatic logic kind_known(input logic [5:0] kind);
    case (kind)
      6'h00, 6'h01, 6'h02: kind_known = 1'b1;
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15: kind_known = 1'b1;
      6'h18, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D, 6'h1E, 6'h1F: kind_known = 1'b1;
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27: kind_known = 1'b1;
      6'h28, 6'h29, 6'h2A, 6'h2B, 6'h2C, 6'h2D, 6'h2E, 6'h2F: kind_known = 1'b1;
      6'h31, 6'h32, 6'h33: kind_known = 1'b1;
      default: kind_known = 1'b0;
    endcase
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int index = 0; index < 16; index++) begin
      sum = sum + {4'd0, bits[index]};
    end
    return sum;
  endfunction

  // greater1Ctx after one flag, ITU-T H.265, clause 9.3.4.2.6
  function automatic logic [1:0] greater1_next(input logic [1:0] current, input logic coded, input logic flag);
    if (!coded || current == 2'd0) begin
      return current;
    end
    else if (flag) begin
      return 2'd0;
    end
    else if (current == 2'd3) begin
      return 2'd3;
    end
    else begin
      return current + 2'd1;
    end
  endfunction

  // position within a 4x4 subblock, {y, x}
  function automatic logic [3:0] scan_position(input logic [1:0] scan, input logic [3:0] n);
    logic [3:0] diagonal;
    case (n)
      4'd0: diagonal = {2'd0, 2'd0};
      4'd1: diagonal = {2'd1, 2'd0};
      4'd2: diagonal = {2'd0, 2'd1};
      4'd3: diagonal = {2'd2, 2'd0};
      4'd4: diagonal = {2'd1, 2'd1};
      4'd5: diagonal = {2'd0, 2'd2};
      4'd6: diagonal = {2'd3, 2'd0};
      4'd7: diagonal = {2'd2, 2'd1};
      4'd8: diagonal = {2'd1, 2'd2};
      4'd9: diagonal = {2'd0, 2'd3};
      4'd10: diagonal = {2'd3, 2'd1};
      4'd11: diagonal = {2'd2, 2'd2};
      4'd12: diagonal = {2'd1, 2'd3};
      4'd13: diagonal = {2'd3, 2'd2};
      4'd14: diagonal = {2'd2, 2'd3};
      default: diagonal = {2'd3, 2'd3};
    endcase
    case (scan)
      2'd1: return n;
      2'd2: return {n[1:0], n[3:2]};
      default: return diagonal;
    endcase
  endfunction

  // ctxIdxMap of 4x4 transform blocks
  function automatic logic [3:0] map_4x4(input logic [3:0] position);
    case (position)
      4'd0: return 4'd0;
      4'd1: return 4'd1;
      4'd2: return 4'd4;
      4'd3: return 4'd5;
      4'd4: return 4'd2;
      4'd5: return 4'd3;
      4'd6: return 4'd4;
      4'd7: return 4'd5;
      4'd8: return 4'd6;
      4'd9: return 4'd6;
      4'd10: return 4'd8;
      4'd11: return 4'd8;
      4'd12: return 4'd7;
      4'd13: return 4'd7;
      default: return 4'd8;
    endcase
  endfunction

  // last_sig_coeff prefix, suffix length and suffix of one coordinate
  function automatic logic [8:0] last_split(input logic [4:0] position);
    logic [3:0] prefix;
    logic [1:0] length;
    if (position < 5'd4) begin
      prefix = position[3:0];
      length = 2'd0;
    end
    else if (position < 5'd8) begin
      prefix = {3'b010, position[1]};
      length = 2'd1;
    end
    else if (position < 5'd16) begin
      prefix = {3'b011, position[2]};
      length = 2'd2;
    end
    else begin
      prefix = {3'b100, position[3]};
      length = 2'd3;
    end
    return {prefix, length, position[2:0] & ~(3'b111 << length)};
  endfunction

  // neighbour maps and coding state
  logic [7:0][1:0] above_depth;
  logic [7:0]      above_skip;
  logic [7:0][1:0] left_depth;
  logic [7:0]      left_skip;
  logic            left_available;
  logic            above_available;
  logic [2:0]      cu_x;
  logic [2:0]      cu_y;
  logic [1:0]      cu_depth;
  logic            row_send;
  logic [11:0]     row_number;
  logic [7:0]      ctu_column;
  logic [2:0]      tu_log2;
  logic [1:0]      tu_cidx;
  logic [1:0]      tu_scan;
  logic [7:0][7:0] csbf_map;
  logic [1:0]      ctx_set;
  logic [1:0]      greater1_ctx;
  logic [4:0]      coeff_seen;
  logic [4:0]      sig_total;
  logic            first_greater1_seen;
  logic            greater2_value;
  logic [14:0]     sign_bits;
  logic [4:0]      coeff_left;

  // stage zero register: the word and its stateless fields
  logic            early_valid;
  logic [63:0]     word;
  logic            early_sig_nonzero;
  logic            early_sig_high_zero;
  logic [4:0]      early_sig_ones;
  logic [2:0]      early_greater1_flag;
  logic [2:0]      early_greater2_flag;
  logic [2:0][4:0] early_above;
  logic [8:0]      early_split_x;
  logic [8:0]      early_split_y;
  logic [3:0]      early_x_count;
  logic [3:0]      early_y_count;

  // stage one register
  logic            stage_valid;
  logic [63:0]     stage_word;
  logic [1:0]      stage_neighbour;
  logic [1:0]      stage_cu_depth;
  logic [2:0]      stage_log2;
  logic [1:0]      stage_cidx;
  logic [1:0]      stage_scan;
  logic [1:0]      stage_csbf;
  logic [2:0][7:0] stage_sig_base;
  logic [1:0]      stage_ctx_set;
  logic [2:0]      stage_has_greater1;
  logic [2:0][1:0] stage_greater1_ctx;
  logic [2:0]      stage_first_greater1;
  logic            stage_last;
  logic            stage_greater2_valid;
  logic            stage_greater2_value;
  logic [15:0]     stage_signs;
  logic [4:0]      stage_sig_total;
  logic            stage_sig_nonzero;
  logic            stage_sig_high_zero;
  logic [2:0]      stage_greater1_flag;
  logic [2:0]      stage_greater2_flag;
  logic [2:0][4:0] stage_above;
  logic [8:0]      stage_split_x;
  logic [8:0]      stage_split_y;
  logic [3:0]      stage_x_count;
  logic [3:0]      stage_y_count;
  logic            stage_snapshot;
  logic [11:0]     stage_row;

  logic [5:0]  kind;
  logic        load;
  logic [2:0]  split_x;
  logic [2:0]  split_y;
  logic [1:0]  split_depth;
  logic        left_here;
  logic        above_here;
  logic [1:0]  neighbour_inc;
  logic [7:0]  cu_columns;
  logic [7:0]  cu_rows;
  logic [7:0]  new_columns;
  logic [7:0]  new_rows;
  logic [3:0]  new_size;
  logic [3:0]  cu_size;
  logic [2:0]  sub_x;
  logic [2:0]  sub_y;
  logic [8:0]  padded_row;
  logic        csbf_right;
  logic        csbf_below;
  logic [1:0]  new_ctx_set;
  logic [7:0]  sig_offset;
  logic [2:0][7:0] sig_base;
  logic [1:0]  coeff_count;
  logic [2:0]  coeff_valid;
  logic [2:0]  coeff_sign;
  logic [2:0]  coeff_greater1_flag;
  logic [2:0]  coeff_greater2_flag;
  logic [2:0]  has_greater1;
  logic [2:0][1:0] chain_ctx;
  logic [1:0]  running_ctx;
  logic [2:0]  first_greater1;
  logic        any_first;
  logic        first_greater2_flag;
  logic [15:0] signs_next;
  logic [4:0]  next_last_x;
  logic [4:0]  next_last_y;
  logic [8:0]  next_split_x;
  logic [8:0]  next_split_y;
  logic [3:0]  next_last_max;

  // stage zero: fields that need no state
  assign next_last_x = next_word[16:15] == 2'd2 ? next_word[9:5] : next_word[4:0];
  assign next_last_y = next_word[16:15] == 2'd2 ? next_word[4:0] : next_word[9:5];
  assign next_split_x = last_split(next_last_x);
  assign next_split_y = last_split(next_last_y);
  assign next_last_max = {next_word[12:10], 1'b0} - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
    end
    else if (take) begin
      early_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take & next_valid) begin
      word <= next_word;
      early_sig_nonzero <= next_word[27:12] != 16'd0;
      early_sig_high_zero <= next_word[27:13] == 15'd0;
      early_sig_ones <= count_ones(next_word[27:12]);
      early_greater1_flag <= {next_word[49:35] != 15'd0, next_word[32:18] != 15'd0, next_word[15:1] != 15'd0};
      early_greater2_flag <= {next_word[49:34] > 16'd2, next_word[32:17] > 16'd2, next_word[15:0] > 16'd2};
      for (int index = 0; index < 3; index++) begin
        for (int rice = 0; rice < 5; rice++) begin
          early_above[index][rice] <= next_word[17 * index +: 16] > 16'(3 << rice);
        end
      end
      early_split_x <= next_split_x;
      early_split_y <= next_split_y;
      early_x_count <= next_split_x[8:5] < next_last_max ? next_split_x[8:5] + 4'd1 : next_last_max;
      early_y_count <= next_split_y[8:5] < next_last_max ? next_split_y[8:5] + 4'd1 : next_last_max;
    end
  end

  assign kind = word[63:58];
  assign load = take & early_valid;

  // split_cu_flag and cu_skip_flag neighbours, ITU-T H.265, clause 9.3.4.2.2
  assign split_x = kind == KIND_SPLIT_CU ? word[3:1] : cu_x;
  assign split_y = kind == KIND_SPLIT_CU ? word[6:4] : cu_y;
  assign split_depth = word[8:7];
  assign left_here = (split_x != 3'd0) | left_available;
  assign above_here = (split_y != 3'd0) | above_available;

  always_comb begin
    if (kind == KIND_SPLIT_CU) begin
      neighbour_inc = {1'b0, left_here & (left_depth[split_y] > split_depth)}
                    + {1'b0, above_here & (above_depth[split_x] > split_depth)};
    end
    else begin
      neighbour_inc = {1'b0, left_here & left_skip[split_y]}
                    + {1'b0, above_here & above_skip[split_x]};
    end
  end

  // columns and rows of a CU
  assign new_size = 4'd8 >> word[8:7];
  assign cu_size = 4'd8 >> cu_depth;
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      new_columns[index] = (index >= int'(word[3:1])) && (index < int'(word[3:1]) + int'(new_size));
      new_rows[index] = (index >= int'(word[6:4])) && (index < int'(word[6:4]) + int'(new_size));
      cu_columns[index] = (index >= int'(cu_x)) && (index < int'(cu_x) + int'(cu_size));
      cu_rows[index] = (index >= int'(cu_y)) && (index < int'(cu_y) + int'(cu_size));
    end
  end

  // coded_sub_block_flag neighbours
  assign sub_x = word[8:6];
  assign sub_y = word[11:9];
  assign padded_row = {1'b0, csbf_map[sub_y]};
  assign csbf_right = padded_row[{1'b0, sub_x} + 4'd1];
  assign csbf_below = (sub_y != 3'd7) & csbf_map[sub_y + 3'd1][sub_x];
  // sig_coeff_flag contexts of sigCtx 0, 1 and 2 outside the DC position, ITU-T H.265, clause 9.3.4.2.5
  always_comb begin
    if (tu_cidx != 2'd0) begin
      sig_offset = tu_log2 == 3'd3 ? 8'd36 : 8'd39;
    end
    else if (sub_x == 3'd0 && sub_y == 3'd0) begin
      sig_offset = tu_log2 != 3'd3 ? 8'd21 : tu_scan == 2'd0 ? 8'd9 : 8'd15;
    end
    else begin
      sig_offset = tu_log2 != 3'd3 ? 8'd24 : tu_scan == 2'd0 ? 8'd12 : 8'd18;
    end
    sig_base = {CTX_SIG + sig_offset + 8'd2, CTX_SIG + sig_offset + 8'd1, CTX_SIG + sig_offset};
  end

  assign new_ctx_set = {~word[33] & (tu_cidx == 2'd0), ~word[32] & (greater1_ctx == 2'd0)};

  // coefficient levels of a COEFF word
  assign coeff_count = word[52:51];
  assign coeff_sign = {word[50], word[33], word[16]};
  assign coeff_valid = {coeff_count == 2'd3, coeff_count[1], coeff_count != 2'd0};

  assign coeff_greater1_flag = early_greater1_flag;
  assign coeff_greater2_flag = early_greater2_flag;

  always_comb begin
    running_ctx = greater1_ctx;
    any_first = first_greater1_seen;
    first_greater2_flag = greater2_value;
    for (int index = 0; index < 3; index++) begin
      has_greater1[index] = coeff_valid[index] & (coeff_seen < 5'(8 - index));
      chain_ctx[index] = running_ctx;
      running_ctx = greater1_next(running_ctx, has_greater1[index], coeff_greater1_flag[index]);
      first_greater1[index] = ~any_first & has_greater1[index] & coeff_greater1_flag[index];
      if (first_greater1[index]) begin
        first_greater2_flag = coeff_greater2_flag[index];
      end
      any_first = any_first | first_greater1[index];
    end
  end

  always_comb begin
    case (coeff_count)
      2'd1: signs_next = {sign_bits, coeff_sign[0]};
      2'd2: signs_next = {sign_bits[13:0], coeff_sign[0], coeff_sign[1]};
      default: signs_next = {sign_bits[12:0], coeff_sign[0], coeff_sign[1], coeff_sign[2]};
    endcase
  end

  // state updates as a word enters stage one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_send <= 1'b0;
      ctu_column <= 8'd0;
      row_number <= 12'd0;
    end
    else if (load) begin
      case (kind)
        KIND_ROW_START: begin
          row_send <= word[47];
          row_number <= word[46:35];
        end
        KIND_CTU_START: begin
          ctu_column <= word[57:50];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      case (kind)
        KIND_ROW_START: begin
          left_depth <= '0;
          left_skip <= '0;
          cu_x <= 3'd0;
          cu_y <= 3'd0;
          cu_depth <= 2'd0;
        end
        KIND_CTU_START: begin
          left_available <= word[49];
          above_available <= word[48];
          above_depth <= word[47:32];
          above_skip <= word[31:24];
        end
        KIND_CU_START: begin
          cu_x <= word[3:1];
          cu_y <= word[6:4];
          cu_depth <= word[8:7];
          for (int index = 0; index < 8; index++) begin
            if (new_columns[index]) begin
              above_depth[index] <= word[8:7];
            end
            if (new_rows[index]) begin
              left_depth[index] <= word[8:7];
            end
          end
        end
        KIND_CU_SKIP: begin
          for (int index = 0; index < 8; index++) begin
            if (cu_columns[index]) begin
              above_skip[index] <= word[0];
            end
            if (cu_rows[index]) begin
              left_skip[index] <= word[0];
            end
          end
        end
        KIND_LAST_POS: begin
          tu_log2 <= word[12:10];
          tu_cidx <= word[14:13];
          tu_scan <= word[16:15];
          csbf_map <= '0;
        end
        KIND_SUBBLOCK: begin
          csbf_map[sub_y][sub_x] <= early_sig_nonzero;
          if (early_sig_nonzero) begin
            ctx_set <= new_ctx_set;
            greater1_ctx <= 2'd1;
            coeff_seen <= 5'd0;
            coeff_left <= early_sig_ones;
            sig_total <= early_sig_ones;
            first_greater1_seen <= 1'b0;
            greater2_value <= 1'b0;
            sign_bits <= 15'd0;
          end
        end
        KIND_COEFF: begin
          greater1_ctx <= running_ctx;
          coeff_seen <= coeff_seen + {3'd0, coeff_count};
          coeff_left <= coeff_left - {3'd0, coeff_count};
          first_greater1_seen <= any_first;
          greater2_value <= first_greater2_flag;
          sign_bits <= signs_next[14:0];
        end
        default: begin
        end
      endcase
    end
  end

  // stage one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end
    else if (take) begin
      stage_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_word <= 1'b0;
    end
    else begin
      bad_word <= take & stage_valid & ~kind_known(stage_word[63:58]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      stage_word <= word;
      stage_neighbour <= neighbour_inc;
      stage_cu_depth <= cu_depth;
      stage_log2 <= tu_log2;
      stage_cidx <= tu_cidx;
      stage_scan <= tu_scan;
      stage_csbf <= {csbf_below, csbf_right};
      stage_sig_base <= sig_base;
      stage_ctx_set <= ctx_set;
      stage_has_greater1 <= has_greater1;
      stage_greater1_ctx <= chain_ctx;
      stage_first_greater1 <= first_greater1;
      stage_last <= coeff_left == {3'd0, coeff_count};
      stage_greater2_valid <= any_first;
      stage_greater2_value <= first_greater2_flag;
      stage_signs <= signs_next;
      stage_sig_total <= sig_total;
      stage_sig_nonzero <= early_sig_nonzero;
      stage_sig_high_zero <= early_sig_high_zero;
      stage_greater1_flag <= early_greater1_flag;
      stage_greater2_flag <= early_greater2_flag;
      stage_above <= early_above;
      stage_split_x <= early_split_x;
      stage_split_y <= early_split_y;
      stage_x_count <= early_x_count;
      stage_y_count <= early_y_count;
      stage_snapshot <= row_send & (ctu_column == 8'd1);
      stage_row <= row_number;
    end
  end

  assign held = early_valid | stage_valid;
  assign work_valid = stage_valid & kind_known(stage_word[63:58]);

  // stage two: the work item
  logic [5:0]  stage_kind;
  logic [2:0]  value3;
  logic [3:0]  ref_max;
  logic [2:0]  merge_max;
  logic [6:0]  qp_abs;
  logic [8:0]  split_x_last;
  logic [8:0]  split_y_last;
  logic [7:0]  last_offset;
  logic [1:0]  last_shift;
  logic [3:0]  x_count;
  logic [3:0]  y_count;
  logic [2:0]  sig_x;
  logic [2:0]  sig_y;
  logic [15:0] sig_bits;
  logic [3:0]  last_scan_pos;
  logic        has_last;
  logic        is_dc;
  logic        csbf_coded;
  logic [4:0]  sig_count;
  logic [7:0]  greater1_base;
  logic [2:0]  coded;
  logic [2:0][15:0] level;
  remaining_t [2:0] entry;
  logic [1:0]  entry_count;
  logic [1:0]  greater1_count;

  assign stage_kind = stage_word[63:58];
  assign value3 = stage_word[2:0];
  assign ref_max = stage_word[7:4];
  assign merge_max = stage_word[5:3] - 3'd1;
  assign qp_abs = stage_word[6:0];

  // last_sig_coeff prefixes, swapped for the vertical scan in stage zero
  assign split_x_last = stage_split_x;
  assign split_y_last = stage_split_y;
  assign x_count = stage_x_count;
  assign y_count = stage_y_count;

  always_comb begin
    if (stage_word[14:13] == 2'd0) begin
      case (stage_word[12:10])
        3'd2: last_offset = 8'd0;
        3'd3: last_offset = 8'd3;
        3'd4: last_offset = 8'd6;
        default: last_offset = 8'd10;
      endcase
      last_shift = stage_word[12:10] == 3'd2 ? 2'd0 : 2'd1;
    end
    else begin
      last_offset = 8'd15;
      last_shift = 2'(stage_word[12:10] - 3'd2);
    end
  end

  // subblock fields
  assign sig_x = stage_word[8:6];
  assign sig_y = stage_word[11:9];
  assign sig_bits = stage_word[27:12];
  assign last_scan_pos = stage_word[31:28];
  assign has_last = stage_word[32];
  assign is_dc = (sig_x == 3'd0) & (sig_y == 3'd0);
  assign csbf_coded = ~stage_word[32] & ~stage_word[33];

  always_comb begin
    if (csbf_coded && !stage_sig_nonzero) begin
      sig_count = 5'd0;
    end
    else if (has_last) begin
      sig_count = {1'b0, last_scan_pos};
    end
    else if (csbf_coded && stage_sig_high_zero) begin
      sig_count = 5'd15;
    end
    else begin
      sig_count = 5'd16;
    end
  end

  // coefficient fields
  assign level[0] = stage_word[15:0];
  assign level[1] = stage_word[32:17];
  assign level[2] = stage_word[49:34];
  assign greater1_base = CTX_GREATER1 + {4'd0, stage_ctx_set, 2'd0} + (stage_cidx != 2'd0 ? 8'd16 : 8'd0);
  assign greater1_count = {1'b0, stage_has_greater1[0]} + {1'b0, stage_has_greater1[1]}
                        + {1'b0, stage_has_greater1[2]};

  always_comb begin
    entry = '0;
    entry_count = 2'd0;
    for (int index = 0; index < 3; index++) begin
      coded[index] = (2'(index) < stage_word[52:51])
                   & (~stage_has_greater1[index]
                      | (stage_greater1_flag[index] & (~stage_first_greater1[index] | stage_greater2_flag[index])));
      if (coded[index]) begin
        entry[entry_count].level = level[index];
        entry[entry_count].base = {stage_has_greater1[index],
                                   ~stage_has_greater1[index] | stage_first_greater1[index]};
        entry[entry_count].above = stage_above[index];
        entry_count = entry_count + 2'd1;
      end
    end
  end

  // sigCtx from the right and below coded_sub_block_flag, ITU-T H.265, clause 9.3.4.2.5
  function automatic logic [1:0] sig_pattern(input logic [3:0] n, input logic [1:0] scan, input logic [1:0] csbf);
    logic [3:0] position;
    logic [1:0] x;
    logic [1:0] y;
    position = scan_position(scan, n);
    x = position[1:0];
    y = position[3:2];
    case (csbf)
      2'd0: return (x == 2'd0 && y == 2'd0) ? 2'd2 : ({1'b0, x} + {1'b0, y} < 3'd3) ? 2'd1 : 2'd0;
      2'd1: return y == 2'd0 ? 2'd2 : y == 2'd1 ? 2'd1 : 2'd0;
      2'd2: return x == 2'd0 ? 2'd2 : x == 2'd1 ? 2'd1 : 2'd0;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [7:0] sig_context(input logic [3:0] n, input logic [2:0] log2, input logic chroma,
                                             input logic [1:0] scan, input logic [1:0] csbf, input logic dc_block,
                                             input logic [2:0][7:0] base);
    if (log2 == 3'd2) begin
      return (chroma ? CTX_SIG + 8'd27 : CTX_SIG) + {4'd0, map_4x4(scan_position(scan, n))};
    end
    else if (dc_block && n == 4'd0) begin
      return chroma ? CTX_SIG + 8'd27 : CTX_SIG;
    end
    else begin
      return base[sig_pattern(n, scan, csbf)];
    end
  endfunction

  function automatic desc_t direct(input logic [5:0] ones, input logic zero, input logic [4:0] length,
                                   input logic [16:0] value);
    desc_t result;
    result.kind = DESC_DIRECT;
    result.ones = ones;
    result.zero = zero;
    result.length = length;
    result.value = value;
    return result;
  endfunction

  function automatic bin_t make_bin(input logic [7:0] ctx, input logic value);
    bin_t result;
    result.ctx = ctx;
    result.value = value;
    return result;
  endfunction

  always_comb begin
    work = '0;
    work.kind = WORK_LIST;
    case (stage_kind)
      KIND_ROW_START: begin
        work.kind = WORK_ITEM;
        work.steps = 5'd1;
        work.entry_kind = ENTRY_MARKER;
        work.wide.marker.payload = {3'd0, stage_word[57:50], stage_word[49], stage_word[48], stage_word[46:35]};
      end
      KIND_CTU_START: begin
        work.kind = WORK_ITEM;
        work.steps = 5'd1;
        work.entry_kind = ENTRY_MARKER;
        work.wide.marker.payload = {3'd1, stage_word[57:50], 14'd0};
      end
      KIND_CTU_END: begin
        work.kind = WORK_CTU_END;
        work.end_of_slice = stage_word[57];
        work.snapshot = stage_snapshot;
        work.end_of_subset = ~stage_word[57] & stage_word[56];
        work.wide.marker.payload = {3'd2, stage_row, 10'd0};
        work.steps = 5'd1 + {4'd0, stage_snapshot} + {4'd0, work.end_of_subset};
      end
      KIND_SAO_MERGE: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_SAO_MERGE, stage_word[0]);
      end
      KIND_SAO_TYPE: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_SAO_TYPE, stage_word[1:0] != 2'd0);
        if (stage_word[1:0] != 2'd0) begin
          work.desc = direct(6'd0, 1'b0, 5'd1, {16'd0, stage_word[1]});
        end
      end
      KIND_SAO_OFFSET: begin
        work.desc = direct({3'd0, value3}, value3 != 3'd7, 5'd0, 17'd0);
      end
      KIND_SAO_SIGN, KIND_MVD_SIGN, KIND_QP_DELTA_SIGN: begin
        work.desc = direct(6'd0, 1'b0, 5'd1, {16'd0, stage_word[0]});
      end
      KIND_SAO_BAND, KIND_REM_INTRA: begin
        work.desc = direct(6'd0, 1'b0, 5'd5, {12'd0, stage_word[4:0]});
      end
      KIND_SAO_CLASS: begin
        work.desc = direct(6'd0, 1'b0, 5'd2, {15'd0, stage_word[1:0]});
      end
      KIND_SPLIT_CU: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_SPLIT_CU + {6'd0, stage_neighbour}, stage_word[0]);
      end
      KIND_CU_SKIP: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_CU_SKIP + {6'd0, stage_neighbour}, stage_word[0]);
      end
      KIND_PRED_MODE: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_PRED_MODE, stage_word[0]);
      end
      KIND_PART_MODE: begin
        work.count = 2'd1;
        if (stage_word[3]) begin
          work.regular[0] = make_bin(CTX_PART_MODE, value3 == 3'd0);
        end
        else if (value3 == 3'd0) begin
          work.regular[0] = make_bin(CTX_PART_MODE, 1'b1);
        end
        else if (!stage_word[4] || stage_cu_depth == 2'd3) begin
          work.count = 2'd2;
          work.regular[0] = make_bin(CTX_PART_MODE, 1'b0);
          work.regular[1] = make_bin(CTX_PART_MODE + 8'd1, value3 == 3'd1);
        end
        else begin
          work.count = 2'd3;
          work.regular[0] = make_bin(CTX_PART_MODE, 1'b0);
          work.regular[1] = make_bin(CTX_PART_MODE + 8'd1, value3 == 3'd1 || value3 == 3'd4 || value3 == 3'd5);
          work.regular[2] = make_bin(CTX_PART_MODE + 8'd3, value3 == 3'd1 || value3 == 3'd2);
          if (value3[2]) begin
            work.desc = direct(6'd0, 1'b0, 5'd1, {16'd0, value3[0]});
          end
        end
      end
      KIND_PREV_INTRA: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_PREV_INTRA, stage_word[0]);
      end
      KIND_MPM_IDX: begin
        work.desc = direct({4'd0, stage_word[1:0]}, stage_word[1:0] != 2'd2, 5'd0, 17'd0);
      end
      KIND_CHROMA_PRED: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_CHROMA_PRED, value3 != 3'd4);
        if (value3 != 3'd4) begin
          work.desc = direct(6'd0, 1'b0, 5'd2, {15'd0, value3[1:0]});
        end
      end
      KIND_RQT_ROOT_CBF: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_RQT_ROOT_CBF, stage_word[0]);
      end
      KIND_MERGE_FLAG: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_MERGE_FLAG, stage_word[0]);
      end
      KIND_MERGE_IDX: begin
        if (merge_max != 3'd0) begin
          work.count = 2'd1;
          work.regular[0] = make_bin(CTX_MERGE_IDX, value3 != 3'd0);
          if (value3 != 3'd0 && merge_max > 3'd1) begin
            work.desc = direct({3'd0, value3 - 3'd1}, value3 < merge_max, 5'd0, 17'd0);
          end
        end
      end
      KIND_INTER_PRED: begin
        work.count = 2'd1;
        if (stage_word[2]) begin
          work.regular[0] = make_bin(CTX_INTER_PRED + 8'd4, stage_word[1:0] == 2'd1);
        end
        else if (stage_word[1:0] == 2'd2) begin
          work.regular[0] = make_bin(CTX_INTER_PRED + {6'd0, stage_cu_depth}, 1'b1);
        end
        else begin
          work.count = 2'd2;
          work.regular[0] = make_bin(CTX_INTER_PRED + {6'd0, stage_cu_depth}, 1'b0);
          work.regular[1] = make_bin(CTX_INTER_PRED + 8'd4, stage_word[1:0] == 2'd1);
        end
      end
      KIND_REF_IDX: begin
        if (ref_max != 4'd0) begin
          work.count = (ref_max == 4'd1 || stage_word[3:0] == 4'd0) ? 2'd1 : 2'd2;
          work.regular[0] = make_bin(CTX_REF_IDX, stage_word[3:0] != 4'd0);
          work.regular[1] = make_bin(CTX_REF_IDX + 8'd1, stage_word[3:0] > 4'd1);
          if (stage_word[3:0] > 4'd1 && ref_max > 4'd2) begin
            work.desc = direct({2'd0, stage_word[3:0] - 4'd2}, stage_word[3:0] < ref_max, 5'd0, 17'd0);
          end
        end
      end
      KIND_MVP_FLAG: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_MVP_FLAG, stage_word[0]);
      end
      KIND_MVD_GREATER0: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_MVD_GREATER0, stage_word[0]);
      end
      KIND_MVD_GREATER1: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_MVD_GREATER1, stage_word[0]);
      end
      KIND_MVD_MINUS2: begin
        // EG1: u = value + 2, leading ones msb(u) - 1
        work.desc.kind = DESC_EXP_GOLOMB;
        work.desc.ones = 6'h3F;
        work.desc.value = {1'b0, stage_word[15:0]} + 17'd2;
      end
      KIND_SPLIT_TRANSFORM: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_SPLIT_TRANSFORM + 8'd5 - {5'd0, stage_word[3:1]}, stage_word[0]);
      end
      KIND_CBF_LUMA: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_CBF_LUMA + {7'd0, stage_word[3:1] == 3'd0}, stage_word[0]);
      end
      KIND_CBF_CHROMA: begin
        work.count = 2'd1;
        work.regular[0] = make_bin(CTX_CBF_CHROMA + {5'd0, stage_word[3:1]}, stage_word[0]);
      end
      KIND_QP_DELTA_ABS: begin
        work.kind = WORK_RUN;
        work.wide.run.first.count = 4'd1;
        work.wide.run.first.ones = {3'd0, qp_abs != 7'd0};
        work.wide.run.first.ctx = CTX_QP_DELTA;
        work.wide.run.first.fixed = 1'b1;
        work.wide.run.second.count = qp_abs > 7'd4 ? 4'd4 : qp_abs[3:0];
        work.wide.run.second.ones = qp_abs > 7'd5 ? 4'd4 : qp_abs[3:0] - 4'd1;
        work.wide.run.second.ctx = CTX_QP_DELTA + 8'd1;
        work.wide.run.second.fixed = 1'b1;
        work.steps = 5'd1 + {1'b0, work.wide.run.second.count};
        if (qp_abs > 7'd4) begin
          // EG0 of value - 5: u = value - 4, leading ones msb(u)
          work.desc.kind = DESC_EXP_GOLOMB;
          work.desc.ones = 6'd0;
          work.desc.value = {10'd0, qp_abs - 7'd4};
        end
      end
      KIND_LAST_POS: begin
        work.kind = WORK_RUN;
        work.wide.run.first.count = x_count;
        work.wide.run.first.ones = split_x_last[8:5];
        work.wide.run.first.ctx = CTX_LAST_X + last_offset;
        work.wide.run.first.shift = last_shift;
        work.wide.run.second.count = y_count;
        work.wide.run.second.ones = split_y_last[8:5];
        work.wide.run.second.ctx = CTX_LAST_Y + last_offset;
        work.wide.run.second.shift = last_shift;
        work.steps = {1'b0, x_count} + {1'b0, y_count};
        if (split_x_last[4:3] != 2'd0 || split_y_last[4:3] != 2'd0) begin
          work.desc = direct(6'd0, 1'b0, {3'd0, split_x_last[4:3]} + {3'd0, split_y_last[4:3]},
                             {11'd0, split_x_last[2:0], 3'd0} >> (2'd3 - split_y_last[4:3])
                             | {14'd0, split_y_last[2:0]});
        end
      end
      KIND_SUBBLOCK: begin
        work.kind = WORK_SUBBLOCK;
        work.csbf_coded = csbf_coded;
        work.csbf = make_bin(CTX_CSBF + {6'd0, stage_cidx != 2'd0, stage_csbf != 2'd0}, stage_sig_nonzero);
        work.sig = sig_bits;
        work.sig_start = has_last ? last_scan_pos - 4'd1 : 4'd15;
        for (int index = 0; index < 16; index++) begin
          work.wide.sig_ctx[index] = sig_context(4'(index), stage_log2, stage_cidx != 2'd0, stage_scan, stage_csbf,
                                                 is_dc, stage_sig_base);
        end
        work.steps = {4'd0, csbf_coded} + sig_count;
      end
      KIND_COEFF: begin
        work.kind = WORK_COEFF;
        work.count = greater1_count;
        for (int index = 0; index < 3; index++) begin
          work.regular[index] = make_bin(greater1_base + {6'd0, stage_greater1_ctx[index]},
                                         stage_greater1_flag[index]);
        end
        work.wide.coeff.entries = entry;
        work.remaining_count = entry_count;
        work.last = stage_last;
        work.greater2_valid = stage_greater2_valid;
        work.greater2 = make_bin(CTX_GREATER2 + {6'd0, stage_ctx_set} + (stage_cidx != 2'd0 ? 8'd4 : 8'd0),
                           stage_greater2_value);
        work.desc = direct(6'd0, 1'b0, stage_sig_total, {1'b0, stage_signs});
        work.steps = {3'd0, greater1_count} + {4'd0, stage_last};
      end
      default: begin
      end
    endcase
    if (work.kind == WORK_LIST) begin
      work.steps = work.count != 2'd0 ? {3'd0, work.count} : {4'd0, work.desc.kind != DESC_NONE};
    end
  end

endmodule
