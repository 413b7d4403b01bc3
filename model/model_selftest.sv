module model_selftest;

  import cabac_pkg::*;
  import cabac_model_pkg::*;

  localparam int ROWS = 400;

  // xorshift32, so that every simulator sees the same rows
  class random_source;
    int unsigned seed;

    function new(int unsigned start);
      seed = start;
    endfunction

    function int unsigned next();
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      return seed;
    endfunction

    function int below(int limit);
      return int'(next() % int'(limit));
    endfunction
  endclass

  class row_generator;
    random_source random;
    logic [63:0] words[$];
    ctx_flat_t loaded;
    int width;
    int init_type;
    bit send;
    bit amp_enabled;
    int max_merge;
    int ref_minus1;
    bit qp_delta_coded;
    int level_words;

    // expected bins, worked out independently of the model
    model_bin_t expected[$];
    int column_now;
    bit above_on;
    int above_depth_field[8];
    bit above_skip_field[8];
    int grid_depth[32][8];
    bit grid_skip[32][8];

    function new(int unsigned seed);
      random = new(seed);
    endfunction

    function void emit(logic [5:0] kind, logic [57:0] fields);
      words.push_back({kind, fields});
    endfunction

    function void expect_bin(logic [1:0] kind, int ctx, bit value);
      model_bin_t entry;
      entry.kind = kind;
      entry.ctx = (kind == BIN_BYPASS) ? 8'd255 : (kind == BIN_TERMINATE) ? 8'd254 : 8'(ctx);
      entry.val = value;
      expected.push_back(entry);
    endfunction

    function void expect_regular(int ctx, bit value);
      expect_bin(BIN_REGULAR, ctx, value);
    endfunction

    function void expect_bits(int value, int count);
      for (int k = count - 1; k >= 0; k--) begin
        expect_bin(BIN_BYPASS, 0, bit'((value >> k) & 1));
      end
    endfunction

    // bins written as a string, first bin first
    function void expect_string(string bins_text, int contexts[4]);
      for (int k = 0; k < bins_text.len(); k++) begin
        if (contexts[k] < 0) begin
          expect_bin(BIN_BYPASS, 0, bins_text[k] == "1");
        end else begin
          expect_regular(contexts[k], bins_text[k] == "1");
        end
      end
    endfunction

    // unary with a maximum, first bin in first_ctx, the rest in ctx (negative: bypass)
    function void expect_unary(int value, int maximum, int first_ctx, int ctx);
      for (int k = 0; k < value; k++) begin
        expect_bin((k == 0 ? first_ctx : ctx) < 0 ? BIN_BYPASS : BIN_REGULAR, k == 0 ? first_ctx : ctx, 1);
      end
      if (value < maximum) begin
        expect_bin((value == 0 ? first_ctx : ctx) < 0 ? BIN_BYPASS : BIN_REGULAR, value == 0 ? first_ctx : ctx, 0);
      end
    endfunction

    function void expect_exp_golomb(int value, int order);
      int prefix_bins;
      int prefix_count;
      int count;
      int rest;
      prefix_bins = 0;
      prefix_count = 0;
      count = order;
      rest = value;
      while (rest >= (1 << count)) begin
        prefix_bins = 2 * prefix_bins + 1;
        prefix_count++;
        rest -= 1 << count;
        count++;
      end
      expect_bits(2 * prefix_bins, prefix_count + 1);
      expect_bits(rest, count);
    endfunction

    // escape at three times the rice step, equivalent to the standard's form
    function void expect_remaining(int value, int rice);
      int length;
      int code;
      if (value < (3 << rice)) begin
        length = value >> rice;
        expect_bits((1 << (length + 1)) - 2, length + 1);
        expect_bits(value % (1 << rice), rice);
      end else begin
        length = rice;
        code = value - (3 << rice);
        while (code >= (1 << length)) begin
          code -= 1 << length;
          length++;
        end
        expect_bits((1 << (3 + length + 1 - rice)) - 2, 3 + length + 1 - rice);
        expect_bits(code, length);
      end
    endfunction

    function void build_row(int row);
      int qp;
      bit sync;
      bit end_of_slice;
      logic [57:0] fields;
      words.delete();
      expected.delete();
      level_words = 0;
      width = 1 + random.below(4);
      init_type = random.below(3);
      qp = random.below(52);
      sync = random.below(3) == 0;
      end_of_slice = random.below(4) == 0;
      send = width >= 2 && !end_of_slice && random.below(2) == 1;
      amp_enabled = random.below(2) == 1;
      max_merge = 1 + random.below(5);
      ref_minus1 = random.below(4);
      for (int k = 0; k < NUM_CTX; k++) begin
        loaded[7*k +: 7] = {6'(random.below(63)), 1'(random.below(2))};
      end
      loaded[1056] = 1'b0;

      fields = '0;
      fields[57:52] = 6'(qp);
      fields[51:50] = 2'(init_type);
      fields[49] = !sync;
      fields[48] = sync;
      fields[47] = send;
      fields[46:35] = 12'(row);
      emit(6'h00, fields);

      for (int column = 0; column < width; column++) begin
        fields = '0;
        fields[57:50] = 8'(column);
        fields[49] = column > 0;
        fields[48] = random.below(2) == 1;
        for (int c = 0; c < 8; c++) begin
          fields[32 + 2*c +: 2] = 2'(random.below(4));
          fields[24 + c] = random.below(3) == 0;
          above_depth_field[c] = int'(fields[32 + 2*c +: 2]);
          above_skip_field[c] = fields[24 + c];
        end
        above_on = fields[48];
        column_now = column;
        emit(6'h01, fields);
        if (random.below(2) == 1) begin
          sao(column > 0, fields[48]);
        end
        coding_quadtree(0, 0, 0);
        fields = '0;
        fields[57] = (column == width - 1) && end_of_slice;
        fields[56] = column == width - 1;
        emit(6'h02, fields);
        expect_bin(BIN_TERMINATE, 0, fields[57]);
        if (fields[56] && !fields[57]) begin
          expect_bin(BIN_TERMINATE, 0, 1);
        end
      end
    endfunction

    // ITU-T H.265, clause 7.3.8.3
    function void sao(bit left, bit above);
      bit merged;
      int type_idx;
      int offsets[4];
      merged = 0;
      if (left) begin
        merged = random.below(2) == 1;
        emit(6'h10, 58'(merged));
        expect_regular(0, merged);
      end
      if (!merged && above) begin
        merged = random.below(2) == 1;
        emit(6'h10, 58'(merged));
        expect_regular(0, merged);
      end
      if (merged) begin
        return;
      end
      type_idx = 0;
      for (int cidx = 0; cidx < 3; cidx++) begin
        if (cidx < 2) begin
          type_idx = random.below(3);
          emit(6'h11, 58'(type_idx));
          expect_string(type_idx == 0 ? "0" : type_idx == 1 ? "10" : "11", '{1, -1, -1, -1});
        end
        if (type_idx != 0) begin
          for (int k = 0; k < 4; k++) begin
            offsets[k] = random.below(8);
            emit(6'h12, 58'(offsets[k]));
            expect_unary(offsets[k], 7, -1, -1);
          end
          if (type_idx == 1) begin
            for (int k = 0; k < 4; k++) begin
              if (offsets[k] != 0) begin
                emit(6'h13, 58'(random.below(2)));
                expect_bits(int'(words[words.size() - 1][0]), 1);
              end
            end
            emit(6'h14, 58'(random.below(32)));
            expect_bits(int'(words[words.size() - 1][4:0]), 5);
          end else if (cidx < 2) begin
            emit(6'h15, 58'(random.below(4)));
            expect_bits(int'(words[words.size() - 1][1:0]), 2);
          end
        end
      end
    endfunction

    function logic [57:0] position_fields(int x, int y, int depth, bit value);
      logic [57:0] fields;
      fields = '0;
      fields[0] = value;
      fields[3:1] = 3'(x);
      fields[6:4] = 3'(y);
      fields[8:7] = 2'(depth);
      return fields;
    endfunction

    function void coding_quadtree(int x, int y, int depth);
      bit split;
      int half;
      split = 0;
      if (depth < 3) begin
        split = random.below(8) < 5 - depth;
        emit(6'h18, position_fields(x, y, depth, split));
        expect_regular(2 + int'(left_depth(x, y) > depth) + int'(above_depth(x, y) > depth), split);
      end
      if (split) begin
        half = 4 >> depth;
        coding_quadtree(x, y, depth + 1);
        coding_quadtree(x + half, y, depth + 1);
        coding_quadtree(x, y + half, depth + 1);
        coding_quadtree(x + half, y + half, depth + 1);
      end else begin
        coding_unit(x, y, depth);
      end
    endfunction

    // neighbours from a map of the whole row, -1 when unavailable
    function int left_depth(int x, int y);
      int column;
      column = 8 * column_now + x;
      return (column > 0) ? grid_depth[column - 1][y] : -1;
    endfunction

    function int above_depth(int x, int y);
      if (y > 0) begin
        return grid_depth[8 * column_now + x][y - 1];
      end
      return above_on ? above_depth_field[x] : -1;
    endfunction

    function bit left_skip(int x, int y);
      int column;
      column = 8 * column_now + x;
      return (column > 0) ? grid_skip[column - 1][y] : 0;
    endfunction

    function bit above_skip(int x, int y);
      if (y > 0) begin
        return grid_skip[8 * column_now + x][y - 1];
      end
      return above_on && above_skip_field[x];
    endfunction

    function void merge_index();
      int value;
      if (max_merge > 1) begin
        value = random.below(max_merge);
        emit(6'h23, {52'd0, 3'(max_merge), 3'(value)});
        expect_unary(value, max_merge - 1, 17, -1);
      end
    endfunction

    // part_mode binarization, inter rows
    function void expect_part_mode(int mode, bit short_form);
      string text;
      if (short_form) begin
        text = (mode == 0) ? "1" : (mode == 1) ? "01" : "00";
      end else begin
        case (mode)
          0: text = "1";
          1: text = "011";
          2: text = "001";
          4: text = "0100";
          5: text = "0101";
          6: text = "0000";
          default: text = "0001";
        endcase
      end
      expect_string(text, '{9, 10, 12, -1});
    endfunction

    function void expect_reference(int value);
      for (int k = 0; k < ref_minus1; k++) begin
        expect_bin(k < 2 ? BIN_REGULAR : BIN_BYPASS, 23 + k, k < value);
        if (k >= value) begin
          break;
        end
      end
    endfunction

    function void expect_qp_delta(int value);
      int prefix;
      prefix = (value < 5) ? value : 5;
      expect_regular(37, prefix != 0);
      if (prefix != 0) begin
        for (int k = 1; k < prefix; k++) begin
          expect_regular(38, 1);
        end
        if (prefix < 5) begin
          expect_regular(38, 0);
        end
      end
      if (value >= 5) begin
        expect_exp_golomb(value - 5, 0);
      end
    endfunction

    function void mvd_coding();
      bit greater0[2];
      bit greater1[2];
      for (int k = 0; k < 2; k++) begin
        greater0[k] = random.below(3) != 0;
        emit(6'h27, 58'(greater0[k]));
        expect_regular(35, greater0[k]);
      end
      for (int k = 0; k < 2; k++) begin
        if (greater0[k]) begin
          greater1[k] = random.below(2) == 1;
          emit(6'h28, 58'(greater1[k]));
          expect_regular(36, greater1[k]);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (greater0[k]) begin
          if (greater1[k]) begin
            emit(6'h29, 58'(random.below(2) == 1 ? random.below(8) : random.below(65536)));
            expect_exp_golomb(int'(words[words.size() - 1][15:0]), 1);
          end
          emit(6'h2A, 58'(random.below(2)));
          expect_bits(int'(words[words.size() - 1][0]), 1);
        end
      end
    endfunction

    function void coding_unit(int x, int y, int depth);
      bit skip;
      bit intra;
      bit merge;
      bit is_small;
      int mode;
      int units;
      int direction;
      bit root_cbf;
      emit(6'h19, position_fields(x, y, depth, 0));
      for (int i = 0; i < (8 >> depth); i++) begin
        for (int j = 0; j < (8 >> depth); j++) begin
          grid_depth[8 * column_now + x + i][y + j] = depth;
        end
      end
      qp_delta_coded = 0;
      if (init_type != 0) begin
        skip = random.below(4) == 0;
        emit(6'h1A, 58'(skip));
        expect_regular(5 + int'(left_skip(x, y)) + int'(above_skip(x, y)), skip);
        for (int i = 0; i < (8 >> depth); i++) begin
          for (int j = 0; j < (8 >> depth); j++) begin
            grid_skip[8 * column_now + x + i][y + j] = skip;
          end
        end
        if (skip) begin
          merge_index();
          return;
        end
        intra = random.below(2) == 1;
        emit(6'h1B, 58'(intra));
        expect_regular(8, intra);
      end else begin
        intra = 1;
      end

      merge = 0;
      if (intra) begin
        mode = 0;
        if (depth == 3) begin
          mode = random.below(2) == 1 ? 3 : 0;
          emit(6'h1C, {53'd0, amp_enabled, 1'b1, 3'(mode)});
          expect_regular(9, mode == 0);
        end
        units = (mode == 3) ? 4 : 1;
        for (int k = 0; k < units; k++) begin
          emit(6'h1D, 58'(random.below(2)));
          expect_regular(13, words[words.size() - 1][0]);
        end
        for (int k = 0; k < units; k++) begin
          if (random.below(2) == 1) begin
            emit(6'h1E, 58'(random.below(3)));
            expect_unary(int'(words[words.size() - 1][1:0]), 2, -1, -1);
          end else begin
            emit(6'h1F, 58'(random.below(32)));
            expect_bits(int'(words[words.size() - 1][4:0]), 5);
          end
        end
        emit(6'h20, 58'(random.below(5)));
        if (words[words.size() - 1][2:0] == 4) begin
          expect_regular(14, 0);
        end else begin
          expect_regular(14, 1);
          expect_bits(int'(words[words.size() - 1][1:0]), 2);
        end
      end else begin
        if (depth == 3 || !amp_enabled) begin
          mode = random.below(3);
        end else begin
          mode = random.below(7);
          if (mode == 3) begin
            mode = 7;
          end
        end
        emit(6'h1C, {53'd0, amp_enabled, 1'b0, 3'(mode)});
        expect_part_mode(mode, depth == 3 || !amp_enabled);
        units = (mode == 0) ? 1 : 2;
        is_small = depth == 3 && mode != 0;
        for (int k = 0; k < units; k++) begin
          merge = random.below(3) == 0;
          emit(6'h22, 58'(merge));
          expect_regular(16, merge);
          if (merge) begin
            merge_index();
          end else begin
            direction = 0;
            if (init_type == 2) begin
              direction = is_small ? random.below(2) : random.below(3);
              emit(6'h24, {55'd0, is_small, 2'(direction)});
              if (is_small) begin
                expect_string(direction == 0 ? "0" : "1", '{22, 0, 0, 0});
              end else begin
                expect_string(direction == 0 ? "00" : direction == 1 ? "01" : "1", '{18 + depth, 22, 0, 0});
              end
            end
            for (int list = 0; list < 2; list++) begin
              if ((list == 0 && direction != 1) || (list == 1 && direction != 0)) begin
                if (ref_minus1 > 0) begin
                  emit(6'h25, {50'd0, 4'(ref_minus1), 4'(random.below(ref_minus1 + 1))});
                  expect_reference(int'(words[words.size() - 1][3:0]));
                end
                mvd_coding();
                emit(6'h26, 58'(random.below(2)));
                expect_regular(25, words[words.size() - 1][0]);
              end
            end
          end
        end
      end

      root_cbf = 1;
      if (!intra && !(mode == 0 && merge)) begin
        root_cbf = random.below(4) != 0;
        emit(6'h21, 58'(root_cbf));
        expect_regular(15, root_cbf);
      end
      if (root_cbf) begin
        transform_tree(6 - depth, 0, 1, 1, 0, intra, intra && mode == 3);
      end
    endfunction

    function void transform_tree(int log2_size, int trafo_depth, bit parent_cb, bit parent_cr, int block, bit intra, bit intra_split);
      bit split;
      bit cb;
      bit cr;
      bit luma;
      logic [57:0] fields;
      if (log2_size <= 5 && log2_size > 2 && trafo_depth < 3 && !(intra_split && trafo_depth == 0)) begin
        split = random.below(3) == 0;
        emit(6'h2B, {54'd0, 3'(log2_size), split});
        expect_regular(26 + 5 - log2_size, split);
      end else begin
        split = log2_size > 5 || (intra_split && trafo_depth == 0);
      end
      if (log2_size > 2) begin
        cb = 0;
        cr = 0;
        if (trafo_depth == 0 || parent_cb) begin
          cb = random.below(2) == 1;
          emit(6'h2D, {54'd0, 3'(trafo_depth), cb});
          expect_regular(31 + trafo_depth, cb);
        end
        if (trafo_depth == 0 || parent_cr) begin
          cr = random.below(2) == 1;
          emit(6'h2D, {54'd0, 3'(trafo_depth), cr});
          expect_regular(31 + trafo_depth, cr);
        end
      end else begin
        cb = parent_cb;
        cr = parent_cr;
      end
      if (split) begin
        for (int k = 0; k < 4; k++) begin
          transform_tree(log2_size - 1, trafo_depth + 1, cb, cr, k, intra, intra_split);
        end
        return;
      end
      luma = 1;
      if (intra || trafo_depth != 0 || cb || cr) begin
        luma = random.below(4) != 0;
        emit(6'h2C, {54'd0, 3'(trafo_depth), luma});
        expect_regular(trafo_depth == 0 ? 30 : 29, luma);
      end
      if (!(luma || cb || cr)) begin
        return;
      end
      if (!qp_delta_coded) begin
        fields = '0;
        fields[6:0] = 7'(random.below(2) == 1 ? random.below(6) : random.below(128));
        emit(6'h2E, fields);
        expect_qp_delta(int'(fields[6:0]));
        if (fields[6:0] != 0) begin
          emit(6'h2F, 58'(random.below(2)));
          expect_bits(int'(words[words.size() - 1][0]), 1);
        end
        qp_delta_coded = 1;
      end
      if (luma) begin
        residual(log2_size, 0, scan_choice(log2_size, 0, intra));
      end
      if (log2_size > 2) begin
        if (cb) residual(log2_size - 1, 1, scan_choice(log2_size - 1, 1, intra));
        if (cr) residual(log2_size - 1, 2, scan_choice(log2_size - 1, 2, intra));
      end else if (block == 3) begin
        if (cb) residual(2, 1, scan_choice(2, 1, intra));
        if (cr) residual(2, 2, scan_choice(2, 2, intra));
      end
    endfunction

    // ITU-T H.265, clause 7.4.9.11
    function int scan_choice(int log2_size, int cidx, bit intra);
      if (intra && (log2_size == 2 || (log2_size == 3 && cidx == 0))) begin
        return random.below(3);
      end
      return 0;
    endfunction

    // ITU-T H.265, clauses 6.5.3 to 6.5.5
    static function void scan_order(int size, int scan, int index, output int x, output int y);
      int count;
      int row;
      int column;
      if (scan == 1) begin
        x = index % size;
        y = index / size;
        return;
      end
      if (scan == 2) begin
        x = index / size;
        y = index % size;
        return;
      end
      count = 0;
      for (int diagonal = 0; diagonal < 2 * size - 1; diagonal++) begin
        for (row = diagonal; row >= 0; row--) begin
          column = diagonal - row;
          if (row < size && column < size) begin
            if (count == index) begin
              x = column;
              y = row;
              return;
            end
            count++;
          end
        end
      end
      x = 0;
      y = 0;
    endfunction

    function int random_level();
      int pick;
      pick = random.below(100);
      if (pick < 55) return 1;
      if (pick < 75) return 2;
      if (pick < 88) return 3 + random.below(8);
      if (pick < 97) return 3 + random.below(100);
      return 1 + random.below(2000);
    endfunction

    function logic [15:0] random_significance(int density);
      logic [15:0] bits;
      for (int n = 0; n < 16; n++) begin
        bits[n] = random.below(16) < density;
      end
      return bits;
    endfunction

    function void expect_last(int column, int row, int log2_size, int cidx, int scan);
      int group_index[32] = '{0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9};
      int group_start[10] = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24};
      int position[2];
      int group[2];
      int offset;
      int shift;
      int largest;
      position[0] = (scan == 2) ? row : column;
      position[1] = (scan == 2) ? column : row;
      if (cidx == 0) begin
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2);
        shift = (log2_size + 1) >> 2;
      end else begin
        offset = 15;
        shift = log2_size - 2;
      end
      largest = group_index[(1 << log2_size) - 1];
      for (int axis = 0; axis < 2; axis++) begin
        group[axis] = group_index[position[axis]];
        for (int k = 0; k < group[axis]; k++) begin
          expect_regular((axis == 0 ? 39 : 57) + offset + (k >> shift), 1);
        end
        if (group[axis] < largest) begin
          expect_regular((axis == 0 ? 39 : 57) + offset + (group[axis] >> shift), 0);
        end
      end
      for (int axis = 0; axis < 2; axis++) begin
        if (group[axis] > 3) begin
          expect_bits(position[axis] - group_start[group[axis]], (group[axis] - 2) >> 1);
        end
      end
    endfunction

    function int sig_context(int pattern, int scan, int x, int y, int log2_size, bit luma);
      int map4x4[16] = '{0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8, 8};
      int sum;
      int count;
      int offset;
      if (x + y == 0) begin
        return luma ? 0 : 27;
      end
      if (log2_size == 2) begin
        return map4x4[4 * y + x] + (luma ? 0 : 27);
      end
      sum = (x & 3) + (y & 3);
      case (pattern)
        0: count = (sum <= 2) ? ((sum == 0) ? 2 : 1) : 0;
        1: count = ((y & 3) == 0) ? 2 : ((y & 3) == 1) ? 1 : 0;
        2: count = ((x & 3) == 0) ? 2 : ((x & 3) == 1) ? 1 : 0;
        default: count = 2;
      endcase
      offset = (log2_size == 3) ? ((scan == 0) ? 9 : 15) : (luma ? 21 : 12);
      return ((luma && (x >> 2) + (y >> 2) > 0) ? 3 : 0) + offset + count + (luma ? 0 : 27);
    endfunction

    function void residual(int log2_size, int cidx, int scan);
      int side;
      bit group_flag[8][8];
      int right;
      int lower;
      int found;
      int c1;
      int ctx_set;
      int first_c2;
      int first_coeff2;
      int rice;
      int base;
      int absolute[$];
      bit negative[$];
      int last_subblock;
      int last_position;
      int xs;
      int ys;
      int xp;
      int yp;
      int density;
      int pending;
      logic [15:0] significance;
      logic [57:0] fields;
      logic [16:0] entries[3];
      side = 1 << (log2_size - 2);
      last_subblock = random.below(random.below(side * side) + 1);
      last_position = random.below(16);
      density = 1 + random.below(15);

      scan_order(side, scan == 0 ? 0 : scan, last_subblock, xs, ys);
      scan_order(4, scan, last_position, xp, yp);
      fields = '0;
      fields[4:0] = 5'(4 * xs + xp);
      fields[9:5] = 5'(4 * ys + yp);
      fields[12:10] = 3'(log2_size);
      fields[14:13] = 2'(cidx);
      fields[16:15] = 2'(scan);
      emit(6'h31, fields);
      expect_last(4 * xs + xp, 4 * ys + yp, log2_size, cidx, scan);
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          group_flag[i][j] = 0;
        end
      end
      c1 = 1;

      for (int i = last_subblock; i >= 0; i--) begin
        scan_order(side, scan, i, xs, ys);
        if (i == last_subblock) begin
          significance = random_significance(density);
          significance[last_position] = 1'b1;
          for (int n = last_position + 1; n < 16; n++) begin
            significance[n] = 1'b0;
          end
        end else if (i == 0) begin
          significance = random_significance(density);
        end else if (random.below(3) != 0) begin
          significance = random_significance(density);
          if (significance[15:1] == 0) begin
            significance[0] = 1'b1;
          end
        end else begin
          significance = '0;
        end
        fields = '0;
        fields[5:0] = 6'(i);
        fields[8:6] = 3'(xs);
        fields[11:9] = 3'(ys);
        fields[27:12] = significance;
        fields[31:28] = (i == last_subblock) ? 4'(last_position) : 4'd0;
        fields[32] = i == last_subblock;
        fields[33] = i == 0;
        emit(6'h32, fields);

        right = (xs < side - 1) ? int'(group_flag[xs + 1][ys]) : 0;
        lower = (ys < side - 1) ? int'(group_flag[xs][ys + 1]) : 0;
        if (i != last_subblock && i != 0) begin
          expect_regular(75 + ((right + lower) != 0 ? 1 : 0) + (cidx != 0 ? 2 : 0), significance != 0);
        end
        group_flag[xs][ys] = (i == last_subblock || i == 0) ? 1'b1 : significance != 0;
        if (group_flag[xs][ys]) begin
          found = (i == last_subblock) ? 1 : 0;
          for (int n = (i == last_subblock) ? last_position - 1 : 15; n >= 0; n--) begin
            scan_order(4, scan, n, xp, yp);
            if (n > 0 || i == 0 || found > 0) begin
              expect_regular(79 + sig_context(right + 2 * lower, scan, 4 * xs + xp, 4 * ys + yp, log2_size, cidx == 0), significance[n]);
              found += int'(significance[n]);
            end
          end
        end

        absolute.delete();
        negative.delete();
        pending = 0;
        for (int n = 15; n >= 0; n--) begin
          if (significance[n]) begin
            entries[pending] = {1'(random.below(2)), 16'(random_level())};
            absolute.push_back(int'(entries[pending][15:0]));
            negative.push_back(entries[pending][16]);
            pending++;
            if (pending == 3) begin
              emit(6'h33, {5'd0, 2'd3, entries[2], entries[1], entries[0]});
              level_words++;
              pending = 0;
            end
          end
        end
        if (pending > 0) begin
          if (pending == 1) begin
            entries[1] = '0;
          end
          entries[2] = '0;
          emit(6'h33, {5'd0, 2'(pending), entries[2], entries[1], entries[0]});
          level_words++;
        end

        if (absolute.size() > 0) begin
          ctx_set = (i > 0 && cidx == 0) ? 2 : 0;
          if (c1 == 0) begin
            ctx_set++;
          end
          c1 = 1;
          first_c2 = -1;
          for (int k = 0; k < absolute.size() && k < 8; k++) begin
            expect_regular(121 + (cidx != 0 ? 16 : 0) + 4 * ctx_set + c1, absolute[k] > 1);
            if (absolute[k] > 1) begin
              c1 = 0;
              if (first_c2 == -1) begin
                first_c2 = k;
              end
            end else if (c1 < 3 && c1 > 0) begin
              c1++;
            end
          end
          if (first_c2 != -1) begin
            expect_regular(145 + (cidx != 0 ? 4 : 0) + ctx_set, absolute[first_c2] > 2);
          end
          foreach (negative[k]) begin
            expect_bits(int'(negative[k]), 1);
          end
          first_coeff2 = 1;
          rice = 0;
          foreach (absolute[k]) begin
            base = (k < 8) ? 2 + first_coeff2 : 1;
            if (absolute[k] >= base) begin
              expect_remaining(absolute[k] - base, rice);
              if (absolute[k] > 3 * (1 << rice)) begin
                rice = (rice + 1 < 4) ? rice + 1 : 4;
              end
            end
            if (absolute[k] >= 2) begin
              first_coeff2 = 0;
            end
          end
        end
      end
    endfunction
  endclass

  // ITU-T H.265, clause 9.3.4.3, decoding side
  class arith_decoder;
    logic [7:0] data[$];
    int position;
    int unsigned range;
    int unsigned offset;
    ctx_flat_t states;

    function bit read_bit();
      bit value;
      value = 0;
      if (position < 8 * data.size()) begin
        value = data[position / 8][7 - position % 8];
      end
      position++;
      return value;
    endfunction

    function void start(logic [7:0] bytes[$], ctx_flat_t first_states);
      data = bytes;
      states = first_states;
      position = 0;
      range = 510;
      offset = 0;
      for (int k = 0; k < 9; k++) begin
        offset = (offset << 1) | 32'(read_bit());
      end
    endfunction

    function bit decision(int ctx);
      logic [5:0] p_state;
      bit mps;
      bit value;
      int unsigned lps_range;
      p_state = states[7*ctx + 1 +: 6];
      mps = states[7*ctx];
      lps_range = 32'(range_lps(p_state, range[7:6]));
      range = range - lps_range;
      if (offset >= range) begin
        value = !mps;
        offset = offset - range;
        range = lps_range;
        if (p_state == 0) begin
          mps = !mps;
        end
        p_state = next_state_lps(p_state);
      end else begin
        value = mps;
        p_state = next_state_mps(p_state);
      end
      states[7*ctx + 1 +: 6] = p_state;
      states[7*ctx] = mps;
      while (range < 256) begin
        range = range << 1;
        offset = (offset << 1) | 32'(read_bit());
      end
      return value;
    endfunction

    function bit bypass();
      offset = (offset << 1) | 32'(read_bit());
      if (offset >= range) begin
        offset = offset - range;
        return 1;
      end
      return 0;
    endfunction

    function bit terminate();
      range = range - 2;
      if (offset >= range) begin
        return 1;
      end
      while (range < 256) begin
        range = range << 1;
        offset = (offset << 1) | 32'(read_bit());
      end
      return 0;
    endfunction
  endclass

  function automatic int emulation_reference(logic [7:0] bytes[$]);
    int count;
    int run;
    count = 0;
    run = 0;
    for (int k = 0; k < bytes.size(); k++) begin
      if (run == 2 && bytes[k] < 8'h04) begin
        count++;
        run = 0;
      end
      run = (bytes[k] == 8'h00) ? run + 1 : 0;
    end
    return count;
  endfunction

  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("mismatch: %s", message);
    end
  endfunction

  initial begin
    row_generator generator;
    cabac_row_model model;
    arith_decoder decoder;
    ctx_flat_t start;
    model_bin_t candidate[$];
    int retake;
    int total_bins;
    int total_bytes;
    int total_levels;
    int snapshots;
    int emulation_total;
    int expected_price;
    logic [6:0] state;
    logic [7:0] pattern[$];
    bit value;

    failures = 0;
    total_bins = 0;
    total_bytes = 0;
    total_levels = 0;
    snapshots = 0;
    emulation_total = 0;
    generator = new(32'h2545f491);
    model = new();
    decoder = new();

    for (int row = 0; row < ROWS; row++) begin
      generator.build_row(row);
      total_levels += generator.level_words;
      model.start_row(generator.words[0], generator.loaded);
      for (int k = 1; k < generator.words.size(); k++) begin
        model.push(generator.words[k]);
      end
      if (!model.done) begin
        fail($sformatf("row %0d did not end", row));
        continue;
      end
      if (model.bad_words != 0) begin
        fail($sformatf("row %0d has %0d unknown words", row, model.bad_words));
      end
      if (model.bin_trace.size() != generator.expected.size()) begin
        fail($sformatf("row %0d has %0d bins, expected %0d", row, model.bin_trace.size(), generator.expected.size()));
      end
      for (int k = 0; k < model.bin_trace.size() && k < generator.expected.size(); k++) begin
        if (model.bin_trace[k] != generator.expected[k]) begin
          fail($sformatf("row %0d bin %0d is kind %0d ctx %0d value %0d, expected kind %0d ctx %0d value %0d", row, k,
                         model.bin_trace[k].kind, model.bin_trace[k].ctx, model.bin_trace[k].val,
                         generator.expected[k].kind, generator.expected[k].ctx, generator.expected[k].val));
          break;
        end
      end

      if (generator.words[0][48]) begin
        start = generator.loaded;
      end else begin
        start = '0;
        for (int k = 0; k < NUM_CTX; k++) begin
          start[7*k +: 7] = init_state(init_value(generator.words[0][51:50], 8'(k)), generator.words[0][57:52]);
        end
      end
      decoder.start(model.bytes, start);

      retake = 0;
      for (int k = 0; k < model.bin_trace.size(); k++) begin
        while (retake < model.retake_bin_count.size() && model.retake_bin_count[retake] == k) begin
          if (model.retake_states[retake] != decoder.states) begin
            fail($sformatf("row %0d retake %0d states differ", row, retake));
          end
          retake++;
        end
        case (model.bin_trace[k].kind)
          BIN_REGULAR: value = decoder.decision(int'(model.bin_trace[k].ctx));
          BIN_BYPASS: value = decoder.bypass();
          default: value = decoder.terminate();
        endcase
        if (value != model.bin_trace[k].val) begin
          fail($sformatf("row %0d bin %0d kind %0d ctx %0d decoded %0d, model %0d", row, k, model.bin_trace[k].kind, model.bin_trace[k].ctx, value, model.bin_trace[k].val));
          break;
        end
      end
      while (retake < model.retake_bin_count.size()) begin
        if (model.retake_states[retake] != decoder.states) begin
          fail($sformatf("row %0d late retake %0d states differ", row, retake));
        end
        retake++;
      end

      // the last bin read is the final 1 bit, then zero padding to the byte
      if (decoder.position < 1 || decoder.data[(decoder.position - 1) / 8][7 - (decoder.position - 1) % 8] != 1'b1) begin
        fail($sformatf("row %0d stop bit not at bit %0d", row, decoder.position - 1));
      end
      if (model.bytes.size() != (decoder.position + 7) / 8) begin
        fail($sformatf("row %0d has %0d bytes, decoder read %0d bits", row, model.bytes.size(), decoder.position));
      end
      for (int b = decoder.position; b < 8 * model.bytes.size(); b++) begin
        if (model.bytes[b / 8][7 - b % 8] != 1'b0) begin
          fail($sformatf("row %0d padding bit %0d is 1", row, b));
        end
      end
      if (model.bin_trace[model.bin_trace.size() - 1].kind != BIN_TERMINATE || model.bin_trace[model.bin_trace.size() - 1].val != 1'b1) begin
        fail($sformatf("row %0d does not end in a terminate bin of 1", row));
      end
      if (model.states != decoder.states) begin
        fail($sformatf("row %0d final states differ", row));
      end
      if (model.ep_bytes != emulation_reference(model.bytes)) begin
        fail($sformatf("row %0d emulation count %0d", row, model.ep_bytes));
      end
      if (model.retake_ctu.size() != generator.width + (generator.send ? 1 : 0)) begin
        fail($sformatf("row %0d has %0d retakes", row, model.retake_ctu.size()));
      end
      if (generator.send) begin
        snapshots++;
        if (!model.snapshot_taken || model.retake_ctu[2] != 8'd2 || model.snapshot != model.retake_states[2]) begin
          fail($sformatf("row %0d snapshot", row));
        end
      end else if (model.snapshot_taken) begin
        fail($sformatf("row %0d snapshot without send", row));
      end

      // pricing against the row's final states
      candidate.delete();
      expected_price = 0;
      for (int k = 0; k < 12 && k < model.bin_trace.size(); k++) begin
        candidate.push_back(model.bin_trace[k]);
        if (model.bin_trace[k].kind == BIN_BYPASS) begin
          expected_price += 256;
        end else if (model.bin_trace[k].kind == BIN_TERMINATE) begin
          expected_price += model.bin_trace[k].val ? 1792 : 0;
        end else begin
          state = model.states[7*model.bin_trace[k].ctx +: 7];
          expected_price += int'(bin_cost(state[6:1], state[0] == model.bin_trace[k].val));
        end
      end
      if (price(model.states, candidate) != expected_price) begin
        fail($sformatf("row %0d price %0d, expected %0d", row, price(model.states, candidate), expected_price));
      end

      total_bins += model.bin_trace.size();
      total_bytes += model.bytes.size();
      emulation_total += model.ep_bytes;
    end

    // directed emulation patterns
    pattern = '{8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h04, 8'h00, 8'h00, 8'h03};
    if (count_emulation(pattern) != 4) begin
      fail($sformatf("emulation pattern counted %0d", count_emulation(pattern)));
    end

    $display("rows %0d, bins %0d, bytes %0d, level words %0d, snapshots %0d, emulation bytes %0d", ROWS, total_bins, total_bytes, total_levels, snapshots, emulation_total);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", failures);
    end
    $finish;
  end

endmodule
