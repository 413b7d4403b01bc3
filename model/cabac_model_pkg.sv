package cabac_model_pkg;

  import cabac_pkg::*;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] ctx;
    logic val;
  } model_bin_t;

  typedef logic [1056:0] ctx_flat_t;

  localparam logic [1:0] BIN_REGULAR = 2'd0;
  localparam logic [1:0] BIN_BYPASS = 2'd1;
  localparam logic [1:0] BIN_TERMINATE = 2'd2;

  localparam logic [5:0] WORD_CTU_START = 6'h01;
  localparam logic [5:0] WORD_CTU_END = 6'h02;

  function automatic ctx_flat_t initial_states(logic [1:0] init_type, logic [5:0] qp);
    ctx_flat_t states;
    states = '0;
    for (int k = 0; k < NUM_CTX; k++) begin
      states[7*k +: 7] = init_state(init_value(init_type, 8'(k)), qp);
    end
    return states;
  endfunction

  // emulation prevention of ITU-T H.265, clause 7.4.2
  function automatic int unsigned count_emulation(logic [7:0] bytes[$]);
    int unsigned count;
    int zeros;
    count = 0;
    zeros = 0;
    foreach (bytes[k]) begin
      if (zeros >= 2 && bytes[k] <= 8'h03) begin
        count++;
        zeros = 0;
      end
      if (bytes[k] == 8'h00) begin
        zeros++;
      end else begin
        zeros = 0;
      end
    end
    return count;
  endfunction

  function automatic int unsigned price(ctx_flat_t states, model_bin_t cand[$]);
    int unsigned total;
    logic [6:0] state;
    total = 0;
    foreach (cand[k]) begin
      if (cand[k].ctx == CTX_TERMINATE || cand[k].kind == BIN_TERMINATE) begin
        total += cand[k].val ? 1792 : 0;
      end else if (cand[k].ctx == CTX_BYPASS || cand[k].kind == BIN_BYPASS) begin
        total += 256;
      end else if (int'(cand[k].ctx) < NUM_CTX) begin
        state = states[7*cand[k].ctx +: 7];
        total += int'(bin_cost(state[6:1], cand[k].val == state[0]));
      end
    end
    return total;
  endfunction

  class cabac_row_model;

    model_bin_t bin_trace[$];
    logic [7:0] bytes[$];
    int unsigned ep_bytes;
    bit snapshot_taken;
    ctx_flat_t snapshot;
    ctx_flat_t retake_states[$];
    logic [7:0] retake_ctu[$];
    int unsigned retake_bin_count[$];
    ctx_flat_t states;
    ctx_flat_t start_states;
    bit done;
    int unsigned bad_words;

    logic [11:0] row;
    logic [5:0] slice_qp;
    logic [1:0] init_type;
    bit send;
    int ctu_count;

    // arithmetic coder
    int unsigned low;
    int unsigned range;
    int unsigned bits_outstanding;
    bit first_bit;
    logic [7:0] partial_byte;
    int partial_bits;

    // neighbour maps
    int above_depth[8];
    int left_depth[8];
    bit above_skip[8];
    bit left_skip[8];
    bit left_available;
    bit above_available;
    int cu_x;
    int cu_y;
    int cu_depth;

    // transform unit
    int tu_log2_size;
    int tu_cidx;
    int tu_scan;
    bit coded_subblock[8][8];
    bit first_subblock;
    int last_greater1_ctx;

    // subblock waiting for its levels
    int subblock_index;
    int levels_expected;
    int levels[$];
    bit signs[$];

    function new();
      bin_trace.delete();
      bytes.delete();
      ep_bytes = 0;
      snapshot_taken = 0;
      snapshot = '0;
      states = '0;
      start_states = '0;
      done = 0;
      bad_words = 0;
      levels_expected = 0;
    endfunction

    function void start_row(logic [63:0] row_start_word, ctx_flat_t loaded);
      bin_trace.delete();
      bytes.delete();
      retake_states.delete();
      retake_ctu.delete();
      retake_bin_count.delete();
      levels.delete();
      signs.delete();
      ep_bytes = 0;
      snapshot_taken = 0;
      snapshot = '0;
      done = 0;
      bad_words = 0;
      levels_expected = 0;
      ctu_count = 0;

      slice_qp = row_start_word[57:52];
      init_type = row_start_word[51:50];
      send = row_start_word[47];
      row = row_start_word[46:35];
      if (row_start_word[48]) begin
        states = loaded;
      end else begin
        states = initial_states(init_type, slice_qp);
      end
      start_states = states;

      low = 0;
      range = 510;
      bits_outstanding = 0;
      first_bit = 1;
      partial_byte = '0;
      partial_bits = 0;

      for (int k = 0; k < 8; k++) begin
        above_depth[k] = 0;
        left_depth[k] = 0;
        above_skip[k] = 0;
        left_skip[k] = 0;
      end
      left_available = 0;
      above_available = 0;
      cu_x = 0;
      cu_y = 0;
      cu_depth = 0;
    endfunction

    // bit output
    function void write_bit(bit value);
      partial_byte = {partial_byte[6:0], value};
      partial_bits++;
      if (partial_bits == 8) begin
        bytes.push_back(partial_byte);
        partial_byte = '0;
        partial_bits = 0;
      end
    endfunction

    function void put_bit(bit value);
      if (first_bit) begin
        first_bit = 0;
      end else begin
        write_bit(value);
      end
      while (bits_outstanding > 0) begin
        write_bit(!value);
        bits_outstanding--;
      end
    endfunction

    function void renormalize();
      while (range < 256) begin
        if (low < 256) begin
          put_bit(0);
        end else if (low >= 512) begin
          low -= 512;
          put_bit(1);
        end else begin
          low -= 256;
          bits_outstanding++;
        end
        range = range << 1;
        low = low << 1;
      end
    endfunction

    // ITU-T H.265, clause 9.3.4.3
    function void encode_decision(int ctx, bit value);
      logic [6:0] state;
      logic [5:0] p_state;
      bit mps;
      int unsigned lps_range;
      state = states[7*ctx +: 7];
      p_state = state[6:1];
      mps = state[0];
      lps_range = int'(range_lps(p_state, 2'((range >> 6) & 3)));
      range -= lps_range;
      if (value != mps) begin
        low += range;
        range = lps_range;
        if (p_state == 0) begin
          mps = !mps;
        end
        p_state = next_state_lps(p_state);
      end else begin
        p_state = next_state_mps(p_state);
      end
      states[7*ctx +: 7] = {p_state, mps};
      renormalize();
    endfunction

    function void encode_bypass(bit value);
      low = low << 1;
      if (value) begin
        low += range;
      end
      if (low >= 1024) begin
        put_bit(1);
        low -= 1024;
      end else if (low < 512) begin
        put_bit(0);
      end else begin
        low -= 512;
        bits_outstanding++;
      end
    endfunction

    function void encode_flush();
      range = 2;
      renormalize();
      put_bit(bit'((low >> 9) & 1));
      write_bit(bit'((low >> 8) & 1));
      write_bit(1);
      while (partial_bits != 0) begin
        write_bit(0);
      end
      ep_bytes = count_emulation(bytes);
      done = 1;
    endfunction

    function void encode_terminate(bit value);
      range -= 2;
      if (value) begin
        low += range;
        encode_flush();
      end else begin
        renormalize();
      end
    endfunction

    // bins
    function void regular_bin(int ctx, bit value);
      model_bin_t entry;
      entry.kind = BIN_REGULAR;
      entry.ctx = 8'(ctx);
      entry.val = value;
      bin_trace.push_back(entry);
      encode_decision(ctx, value);
    endfunction

    function void bypass_bin(bit value);
      model_bin_t entry;
      entry.kind = BIN_BYPASS;
      entry.ctx = CTX_BYPASS;
      entry.val = value;
      bin_trace.push_back(entry);
      encode_bypass(value);
    endfunction

    function void terminate_bin(bit value);
      model_bin_t entry;
      entry.kind = BIN_TERMINATE;
      entry.ctx = CTX_TERMINATE;
      entry.val = value;
      bin_trace.push_back(entry);
      encode_terminate(value);
    endfunction

    // binarizations of ITU-T H.265, clause 9.3.3
    function void bypass_fixed(int value, int length);
      for (int k = length - 1; k >= 0; k--) begin
        bypass_bin(bit'((value >> k) & 1));
      end
    endfunction

    function void bypass_truncated_unary(int value, int maximum);
      for (int k = 0; k < maximum; k++) begin
        bypass_bin(value > k);
        if (value <= k) begin
          break;
        end
      end
    endfunction

    function void bypass_exp_golomb(int value, int order);
      int rest;
      int k;
      rest = value;
      k = order;
      while (rest >= (1 << k)) begin
        bypass_bin(1);
        rest -= (1 << k);
        k++;
      end
      bypass_bin(0);
      bypass_fixed(rest, k);
    endfunction

    function void level_remaining(int value, int rice);
      if (value < (4 << rice)) begin
        bypass_truncated_unary(value >> rice, 4);
        bypass_fixed(value, rice);
      end else begin
        for (int k = 0; k < 4; k++) begin
          bypass_bin(1);
        end
        bypass_exp_golomb(value - (4 << rice), rice + 1);
      end
    endfunction

    // neighbour maps
    function void write_depth(int x, int y, int depth);
      int size;
      size = 8 >> depth;
      for (int k = 0; k < size; k++) begin
        above_depth[(x + k) & 7] = depth;
        left_depth[(y + k) & 7] = depth;
      end
    endfunction

    function void write_skip(bit value);
      int size;
      size = 8 >> cu_depth;
      for (int k = 0; k < size; k++) begin
        above_skip[(cu_x + k) & 7] = value;
        left_skip[(cu_y + k) & 7] = value;
      end
    endfunction

    // residual coding, ITU-T H.265 clauses 7.3.8.11 and 9.3.4.2.3 to 9.3.4.2.7
    static function void scan_position(int scan, int n, output int x, output int y);
      int diagonal_x[16] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
      int diagonal_y[16] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3};
      case (scan)
        1: begin
          x = n & 3;
          y = n >> 2;
        end
        2: begin
          x = n >> 2;
          y = n & 3;
        end
        default: begin
          x = diagonal_x[n];
          y = diagonal_y[n];
        end
      endcase
    endfunction

    function void last_prefix(int ctx_base, int prefix, int log2_size, int cidx);
      int offset;
      int shift;
      int maximum;
      if (cidx == 0) begin
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2);
        shift = (log2_size + 1) >> 2;
      end else begin
        offset = 15;
        shift = log2_size - 2;
      end
      maximum = (log2_size << 1) - 1;
      for (int k = 0; k < maximum; k++) begin
        regular_bin(ctx_base + offset + (k >> shift), prefix > k);
        if (prefix <= k) begin
          break;
        end
      end
    endfunction

    static function void last_split(int position, output int prefix, output int suffix, output int suffix_length);
      int group_start;
      if (position < 4) begin
        prefix = position;
        suffix = 0;
        suffix_length = 0;
      end else begin
        prefix = 4;
        while (1) begin
          group_start = (1 << ((prefix >> 1) - 1)) * (2 + (prefix & 1));
          suffix_length = (prefix >> 1) - 1;
          if (position < group_start + (1 << suffix_length)) begin
            break;
          end
          prefix++;
        end
        suffix = position - group_start;
      end
    endfunction

    function void last_position(logic [63:0] word);
      int column;
      int row_position;
      int x;
      int y;
      int x_prefix;
      int y_prefix;
      int x_suffix;
      int y_suffix;
      int x_length;
      int y_length;
      column = int'(word[4:0]);
      row_position = int'(word[9:5]);
      tu_log2_size = int'(word[12:10]);
      tu_cidx = int'(word[14:13]);
      tu_scan = int'(word[16:15]);
      if (tu_scan == 2) begin
        x = row_position;
        y = column;
      end else begin
        x = column;
        y = row_position;
      end
      last_split(x, x_prefix, x_suffix, x_length);
      last_split(y, y_prefix, y_suffix, y_length);
      last_prefix(int'(CTX_LAST_X), x_prefix, tu_log2_size, tu_cidx);
      last_prefix(int'(CTX_LAST_Y), y_prefix, tu_log2_size, tu_cidx);
      bypass_fixed(x_suffix, x_length);
      bypass_fixed(y_suffix, y_length);

      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          coded_subblock[i][j] = 0;
        end
      end
      first_subblock = 1;
      last_greater1_ctx = 1;
      levels_expected = 0;
    endfunction

    function int sig_ctx_inc(int xs, int ys, int n, int previous_csbf);
      int context_map[16] = '{0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8, 8};
      int xp;
      int yp;
      int xc;
      int yc;
      int sig_ctx;
      scan_position(tu_scan, n, xp, yp);
      xc = (xs << 2) + xp;
      yc = (ys << 2) + yp;
      if (tu_log2_size == 2) begin
        sig_ctx = context_map[(yc << 2) + xc];
      end else if (xc + yc == 0) begin
        sig_ctx = 0;
      end else begin
        case (previous_csbf)
          0: sig_ctx = (xp + yp == 0) ? 2 : (xp + yp < 3) ? 1 : 0;
          1: sig_ctx = (yp == 0) ? 2 : (yp == 1) ? 1 : 0;
          2: sig_ctx = (xp == 0) ? 2 : (xp == 1) ? 1 : 0;
          default: sig_ctx = 2;
        endcase
        if (tu_cidx == 0) begin
          if (xs > 0 || ys > 0) begin
            sig_ctx += 3;
          end
          if (tu_log2_size == 3) begin
            sig_ctx += (tu_scan == 0) ? 9 : 15;
          end else begin
            sig_ctx += 21;
          end
        end else begin
          if (tu_log2_size == 3) begin
            sig_ctx += 9;
          end else begin
            sig_ctx += 12;
          end
        end
      end
      return (tu_cidx == 0) ? sig_ctx : 27 + sig_ctx;
    endfunction

    function void subblock(logic [63:0] word);
      int xs;
      int ys;
      logic [15:0] significance;
      int last_scan_position;
      bit holds_last;
      bit is_first;
      int subblock_edge;
      int right;
      int below;
      bit coded;
      bit infer_dc;
      int start;
      xs = int'(word[8:6]);
      ys = int'(word[11:9]);
      significance = word[27:12];
      last_scan_position = int'(word[31:28]);
      holds_last = word[32];
      is_first = word[33];
      subblock_index = int'(word[5:0]);

      subblock_edge = (1 << (tu_log2_size - 2)) - 1;
      right = (xs < subblock_edge) ? int'(coded_subblock[xs + 1][ys]) : 0;
      below = (ys < subblock_edge) ? int'(coded_subblock[xs][ys + 1]) : 0;

      if (!holds_last && !is_first) begin
        coded = significance != 0;
        regular_bin(int'(CTX_CSBF) + ((right + below) > 0 ? 1 : 0) + (tu_cidx > 0 ? 2 : 0), coded);
      end else begin
        coded = 1;
      end
      coded_subblock[xs][ys] = coded;

      infer_dc = !holds_last && !is_first && coded;
      start = holds_last ? last_scan_position - 1 : 15;
      if (coded) begin
        for (int n = start; n >= 0; n--) begin
          if (n > 0 || !infer_dc) begin
            regular_bin(int'(CTX_SIG) + sig_ctx_inc(xs, ys, n, right + 2 * below), significance[n]);
            if (significance[n]) begin
              infer_dc = 0;
            end
          end
        end
      end

      levels.delete();
      signs.delete();
      levels_expected = $countones(significance);
    endfunction

    function void coefficients(logic [63:0] word);
      int count;
      count = int'(word[52:51]);
      for (int k = 0; k < count && k < 3; k++) begin
        if (levels.size() < levels_expected) begin
          levels.push_back(int'(word[17*k +: 16]));
          signs.push_back(word[17*k + 16]);
        end
      end
      if (levels_expected > 0 && levels.size() == levels_expected) begin
        code_levels();
        levels_expected = 0;
      end
    endfunction

    function void code_levels();
      int total;
      int ctx_set;
      int greater1_ctx;
      int first_greater1;
      int greater1_count;
      int base_level;
      int rice;
      total = levels.size();
      ctx_set = (subblock_index == 0 || tu_cidx > 0) ? 0 : 2;
      if (!first_subblock && last_greater1_ctx == 0) begin
        ctx_set++;
      end
      first_subblock = 0;

      greater1_ctx = 1;
      first_greater1 = -1;
      greater1_count = (total < 8) ? total : 8;
      for (int k = 0; k < greater1_count; k++) begin
        regular_bin(int'(CTX_GREATER1) + (tu_cidx > 0 ? 16 : 0) + ctx_set * 4 + ((greater1_ctx < 3) ? greater1_ctx : 3), levels[k] > 1);
        if (levels[k] > 1) begin
          greater1_ctx = 0;
          if (first_greater1 < 0) begin
            first_greater1 = k;
          end
        end else if (greater1_ctx > 0) begin
          greater1_ctx++;
        end
      end
      last_greater1_ctx = greater1_ctx;

      if (first_greater1 >= 0) begin
        regular_bin(int'(CTX_GREATER2) + (tu_cidx > 0 ? 4 : 0) + ctx_set, levels[first_greater1] > 2);
      end

      for (int k = 0; k < total; k++) begin
        bypass_bin(signs[k]);
      end

      rice = 0;
      for (int k = 0; k < total; k++) begin
        if (k < 8) begin
          base_level = (k == first_greater1) ? 3 : 2;
        end else begin
          base_level = 1;
        end
        if (levels[k] >= base_level) begin
          level_remaining(levels[k] - base_level, rice);
          if (levels[k] > 3 * (1 << rice) && rice < 4) begin
            rice++;
          end
        end
      end
    endfunction

    // syntax words
    function void push(logic [63:0] word);
      logic [5:0] kind;
      int value;
      int limit;
      bit cond_left;
      bit cond_above;
      int increment;
      if (done) begin
        return;
      end
      kind = word[63:58];
      case (kind)
        WORD_CTU_START: begin
          left_available = word[49];
          above_available = word[48];
          for (int c = 0; c < 8; c++) begin
            above_depth[c] = int'(word[32 + 2*c +: 2]);
            above_skip[c] = word[24 + c];
          end
          retake(word[57:50]);
        end
        WORD_CTU_END: begin
          terminate_bin(word[57]);
          if (!word[57] && word[56]) begin
            terminate_bin(1);
          end
          ctu_count++;
          if (send && ctu_count == 2) begin
            snapshot_taken = 1;
            snapshot = states;
            retake(8'd2);
          end
        end
        6'h10: regular_bin(int'(CTX_SAO_MERGE), word[0]);
        6'h11: begin
          regular_bin(int'(CTX_SAO_TYPE), word[1:0] != 0);
          if (word[1:0] != 0) begin
            bypass_bin(word[1:0] == 2);
          end
        end
        6'h12: bypass_truncated_unary(int'(word[2:0]), 7);
        6'h13: bypass_bin(word[0]);
        6'h14: bypass_fixed(int'(word[4:0]), 5);
        6'h15: bypass_fixed(int'(word[1:0]), 2);
        6'h18: begin
          cond_left = word[3:1] != 0 || left_available;
          cond_above = word[6:4] != 0 || above_available;
          increment = 0;
          if (cond_left && left_depth[word[6:4]] > int'(word[8:7])) begin
            increment++;
          end
          if (cond_above && above_depth[word[3:1]] > int'(word[8:7])) begin
            increment++;
          end
          regular_bin(int'(CTX_SPLIT_CU) + increment, word[0]);
        end
        6'h19: begin
          cu_x = int'(word[3:1]);
          cu_y = int'(word[6:4]);
          cu_depth = int'(word[8:7]);
          write_depth(cu_x, cu_y, cu_depth);
        end
        6'h1A: begin
          cond_left = cu_x != 0 || left_available;
          cond_above = cu_y != 0 || above_available;
          increment = int'(cond_left && left_skip[cu_y]) + int'(cond_above && above_skip[cu_x]);
          regular_bin(int'(CTX_CU_SKIP) + increment, word[0]);
          write_skip(word[0]);
        end
        6'h1B: regular_bin(int'(CTX_PRED_MODE), word[0]);
        6'h1C: part_mode(int'(word[2:0]), word[3], word[4]);
        6'h1D: regular_bin(int'(CTX_PREV_INTRA), word[0]);
        6'h1E: bypass_truncated_unary(int'(word[1:0]), 2);
        6'h1F: bypass_fixed(int'(word[4:0]), 5);
        6'h20: begin
          regular_bin(int'(CTX_CHROMA_PRED), word[2:0] != 4);
          if (word[2:0] != 4) begin
            bypass_fixed(int'(word[1:0]), 2);
          end
        end
        6'h21: regular_bin(int'(CTX_RQT_ROOT_CBF), word[0]);
        6'h22: regular_bin(int'(CTX_MERGE_FLAG), word[0]);
        6'h23: begin
          value = int'(word[2:0]);
          limit = int'(word[5:3]) - 1;
          for (int k = 0; k < limit; k++) begin
            if (k == 0) begin
              regular_bin(int'(CTX_MERGE_IDX), value > k);
            end else begin
              bypass_bin(value > k);
            end
            if (value <= k) begin
              break;
            end
          end
        end
        6'h24: begin
          value = int'(word[1:0]);
          if (!word[2]) begin
            regular_bin(int'(CTX_INTER_PRED) + cu_depth, value == 2);
          end
          if (word[2] || value != 2) begin
            regular_bin(int'(CTX_INTER_PRED) + 4, value == 1);
          end
        end
        6'h25: begin
          value = int'(word[3:0]);
          limit = int'(word[7:4]);
          for (int k = 0; k < limit; k++) begin
            if (k < 2) begin
              regular_bin(int'(CTX_REF_IDX) + k, value > k);
            end else begin
              bypass_bin(value > k);
            end
            if (value <= k) begin
              break;
            end
          end
        end
        6'h26: regular_bin(int'(CTX_MVP_FLAG), word[0]);
        6'h27: regular_bin(int'(CTX_MVD_GREATER0), word[0]);
        6'h28: regular_bin(int'(CTX_MVD_GREATER1), word[0]);
        6'h29: bypass_exp_golomb(int'(word[15:0]), 1);
        6'h2A: bypass_bin(word[0]);
        6'h2B: regular_bin(int'(CTX_SPLIT_TRANSFORM) + 5 - int'(word[3:1]), word[0]);
        6'h2C: regular_bin(int'(CTX_CBF_LUMA) + (word[3:1] == 0 ? 1 : 0), word[0]);
        6'h2D: regular_bin(int'(CTX_CBF_CHROMA) + int'(word[3:1]), word[0]);
        6'h2E: begin
          value = int'(word[6:0]);
          for (int k = 0; k < 5; k++) begin
            regular_bin(int'(CTX_QP_DELTA) + (k == 0 ? 0 : 1), value > k);
            if (value <= k) begin
              break;
            end
          end
          if (value >= 5) begin
            bypass_exp_golomb(value - 5, 0);
          end
        end
        6'h2F: bypass_bin(word[0]);
        6'h31: last_position(word);
        6'h32: subblock(word);
        6'h33: coefficients(word);
        default: bad_words++;
      endcase
    endfunction

    function void retake(logic [7:0] column);
      retake_states.push_back(states);
      retake_ctu.push_back(column);
      retake_bin_count.push_back(bin_trace.size());
    endfunction

    // part_mode binarization
    function void part_mode(int mode, bit intra, bit amp_enabled);
      if (intra) begin
        regular_bin(int'(CTX_PART_MODE), mode == 0);
      end else if (mode == 0) begin
        regular_bin(int'(CTX_PART_MODE), 1);
      end else begin
        regular_bin(int'(CTX_PART_MODE), 0);
        if (cu_depth == 3 || !amp_enabled) begin
          regular_bin(int'(CTX_PART_MODE) + 1, mode == 1);
        end else begin
          regular_bin(int'(CTX_PART_MODE) + 1, mode == 1 || mode == 4 || mode == 5);
          if (mode == 1 || mode == 2) begin
            regular_bin(int'(CTX_PART_MODE) + 3, 1);
          end else begin
            regular_bin(int'(CTX_PART_MODE) + 3, 0);
            bypass_bin(mode == 5 || mode == 7);
          end
        end
      end
    endfunction

  endclass

endpackage
