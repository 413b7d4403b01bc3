module binarizer_sequencer
  import binarizer_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  work_valid,
  input  work_t work,
  output logic  take,
  output logic  item_valid,
  input  logic  item_ready,
  output item_t item,
  output logic  held
);

  localparam logic [1:0] PHASE_GREATER1 = 2'd0;
  localparam logic [1:0] PHASE_SIGNS = 2'd1;
  localparam logic [1:0] PHASE_REMAINING = 2'd2;

  // the sequencer reads only the fields of its own work kinds
  /* verilator lint_off UNUSEDSIGNAL */
  work_t      current;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       current_valid;
  logic [4:0] steps;
  logic       steps_zero;
  logic       steps_one;
  logic       fresh;
  logic [4:0] fill;
  logic       remaining_one;
  logic [1:0] index;
  logic       run_second;
  logic [3:0] run_left;
  logic [3:0] run_ones;
  logic [7:0] run_ctx;
  logic [3:0] run_position;
  logic [1:0] run_shift;
  logic       run_fixed;
  logic       csbf_pending;
  logic [3:0] sig_position;
  logic [1:0] phase;
  logic [3:0] read_pointer;
  logic [2:0] rice;
  remaining_t buffer [16];

  logic       step;
  logic       counted_step;
  logic       done;
  logic       last_step;
  logic       load;
  logic       in_remaining;
  logic       more_remaining;
  logic [4:0] fill_total;
  run_t       next_run;
  bin_t       selected;
  logic       rice_above;
  remaining_t read_entry;
  logic [3:0] run_position_next;
  logic [3:0] run_mask;

  // step flags come from flops, because take fans out to every front stage
  assign last_step = steps_one;
  assign in_remaining = (current.kind == WORK_COEFF) & (phase == PHASE_REMAINING);
  assign more_remaining = (current.kind == WORK_COEFF) & (phase == PHASE_SIGNS)
                        & ((fill != 5'd0) | (current.remaining_count != 2'd0));
  assign item_valid = current_valid & (~steps_zero | in_remaining);
  assign step = item_valid & item_ready;
  assign counted_step = step & ~in_remaining;
  assign done = current_valid & ((steps_zero & ~in_remaining)
                                 | (steps_one & item_ready & ~more_remaining)
                                 | (in_remaining & remaining_one & item_ready));
  assign take = ~current_valid | done;
  assign fill_total = fresh ? fill + {3'd0, current.remaining_count} : fill;
  assign load = take & work_valid;
  assign held = current_valid;

  assign next_run = current.wide.run.second;
  assign selected = index[1] ? current.regular[2] : current.regular[index[0]];
  assign rice_above = rice[2] ? read_entry.above[4] : read_entry.above[{1'b0, rice[1:0]}];
  assign read_entry = buffer[read_pointer];
  assign run_position_next = run_position + 4'd1;
  assign run_mask = ~(4'hF << run_shift);

  // item of the current step
  always_comb begin
    item = '0;
    item.kind = ENTRY_BINS;
    case (current.kind)
      WORK_ITEM: begin
        item.kind = current.entry_kind;
        item.desc = {6'd0, current.wide.marker.payload};
      end
      WORK_RUN: begin
        item.regular = {1'b1, run_ctx, run_ones != 4'd0};
        if (last_step) begin
          item.desc = current.desc;
        end
      end
      WORK_SUBBLOCK: begin
        if (csbf_pending) begin
          item.regular = {1'b1, current.csbf};
        end
        else begin
          item.regular = {1'b1, current.wide.sig_ctx[sig_position], current.sig[sig_position]};
        end
      end
      WORK_COEFF: begin
        case (phase)
          PHASE_GREATER1: begin
            item.regular = {1'b1, selected};
          end
          PHASE_SIGNS: begin
            item.regular = {current.greater2_valid, current.greater2};
            item.desc = current.desc;
          end
          default: begin
            item.desc.kind = DESC_REMAINING;
            item.desc.ones = {3'd0, rice};
            item.desc.length = {3'd0, read_entry.base};
            item.desc.value = {1'b0, read_entry.level};
          end
        endcase
      end
      WORK_CTU_END: begin
        item.kind = ENTRY_TERMINATE;
        if (index == 2'd0) begin
          item.desc = {6'd0, current.end_of_slice, current.end_of_slice, 23'd0};
        end
        else if (index == 2'd1 && current.snapshot) begin
          item.kind = ENTRY_MARKER;
          item.desc = {6'd0, current.wide.marker.payload};
        end
        else begin
          item.desc = {6'd0, 2'b11, 23'd0};
        end
      end
      default: begin
        if (current.count != 2'd0) begin
          item.regular = {1'b1, selected};
        end
        if (last_step) begin
          item.desc = current.desc;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      steps <= 5'd0;
      steps_zero <= 1'b1;
      steps_one <= 1'b0;
      fresh <= 1'b0;
    end
    else begin
      fresh <= load;
      if (take) begin
        current_valid <= work_valid;
        steps <= work.steps;
        steps_zero <= work.steps == 5'd0;
        steps_one <= work.steps == 5'd1;
      end
      else if (counted_step) begin
        steps <= steps - 5'd1;
        steps_zero <= steps == 5'd1;
        steps_one <= steps == 5'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= work;
      index <= 2'd0;
      run_second <= 1'b0;
      run_left <= work.wide.run.first.count;
      run_ones <= work.wide.run.first.ones;
      run_ctx <= work.wide.run.first.ctx;
      run_position <= 4'd0;
      run_shift <= work.wide.run.first.shift;
      run_fixed <= work.wide.run.first.fixed;
      csbf_pending <= work.csbf_coded;
      sig_position <= work.sig_start;
      phase <= work.count != 2'd0 ? PHASE_GREATER1 : PHASE_SIGNS;
      read_pointer <= 4'd0;
      rice <= 3'd0;
    end
    else if (step) begin
      index <= index + 2'd1;
      case (current.kind)
        WORK_RUN: begin
          if (run_left == 4'd1 && !run_second) begin
            run_second <= 1'b1;
            run_left <= next_run.count;
            run_ones <= next_run.ones;
            run_ctx <= next_run.ctx;
            run_position <= 4'd0;
            run_shift <= next_run.shift;
            run_fixed <= next_run.fixed;
          end
          else begin
            run_left <= run_left - 4'd1;
            run_ones <= run_ones - {3'd0, run_ones != 4'd0};
            run_position <= run_position_next;
            if (!run_fixed && (run_position_next & run_mask) == 4'd0) begin
              run_ctx <= run_ctx + 8'd1;
            end
          end
        end
        WORK_SUBBLOCK: begin
          if (csbf_pending) begin
            csbf_pending <= 1'b0;
          end
          else begin
            sig_position <= sig_position - 4'd1;
          end
        end
        WORK_COEFF: begin
          case (phase)
            PHASE_GREATER1: begin
              if (index + 2'd1 == current.count) begin
                phase <= PHASE_SIGNS;
              end
            end
            PHASE_SIGNS: begin
              phase <= PHASE_REMAINING;
              remaining_one <= fill_total == 5'd1;
            end
            default: begin
              read_pointer <= read_pointer + 4'd1;
              remaining_one <= {1'b0, read_pointer} + 5'd2 == fill;
              // cRiceParam update, ITU-T H.265, clause 9.3.3.11
              if (rice_above && rice != 3'd4) begin
                rice <= rice + 3'd1;
              end
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // levels with a coded remainder, written in the cycle after the COEFF word loads
  always_ff @(posedge clk) begin
    if (fresh && current.kind == WORK_COEFF) begin
      for (int index_entry = 0; index_entry < 3; index_entry++) begin
        if (2'(index_entry) < current.remaining_count) begin
          buffer[fill[3:0] + 4'(index_entry)] <= current.wide.coeff.entries[index_entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 5'd0;
    end
    else if (fresh && current.kind == WORK_SUBBLOCK) begin
      fill <= 5'd0;
    end
    else if (fresh && current.kind == WORK_COEFF) begin
      fill <= fill_total;
    end
  end

endmodule
