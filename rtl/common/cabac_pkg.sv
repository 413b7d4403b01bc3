package cabac_pkg;

  // each unit uses only some of these
  /* verilator lint_off UNUSEDPARAM */
  localparam int NUM_CTX = 151;

  // first context of each syntax element
  localparam logic [7:0] CTX_SAO_MERGE = 8'd0;
  localparam logic [7:0] CTX_SAO_TYPE = 8'd1;
  localparam logic [7:0] CTX_SPLIT_CU = 8'd2;
  localparam logic [7:0] CTX_CU_SKIP = 8'd5;
  localparam logic [7:0] CTX_PRED_MODE = 8'd8;
  localparam logic [7:0] CTX_PART_MODE = 8'd9;
  localparam logic [7:0] CTX_PREV_INTRA = 8'd13;
  localparam logic [7:0] CTX_CHROMA_PRED = 8'd14;
  localparam logic [7:0] CTX_RQT_ROOT_CBF = 8'd15;
  localparam logic [7:0] CTX_MERGE_FLAG = 8'd16;
  localparam logic [7:0] CTX_MERGE_IDX = 8'd17;
  localparam logic [7:0] CTX_INTER_PRED = 8'd18;
  localparam logic [7:0] CTX_REF_IDX = 8'd23;
  localparam logic [7:0] CTX_MVP_FLAG = 8'd25;
  localparam logic [7:0] CTX_SPLIT_TRANSFORM = 8'd26;
  localparam logic [7:0] CTX_CBF_LUMA = 8'd29;
  localparam logic [7:0] CTX_CBF_CHROMA = 8'd31;
  localparam logic [7:0] CTX_MVD_GREATER0 = 8'd35;
  localparam logic [7:0] CTX_MVD_GREATER1 = 8'd36;
  localparam logic [7:0] CTX_QP_DELTA = 8'd37;
  localparam logic [7:0] CTX_LAST_X = 8'd39;
  localparam logic [7:0] CTX_LAST_Y = 8'd57;
  localparam logic [7:0] CTX_CSBF = 8'd75;
  localparam logic [7:0] CTX_SIG = 8'd79;
  localparam logic [7:0] CTX_GREATER1 = 8'd121;
  localparam logic [7:0] CTX_GREATER2 = 8'd145;

  // pseudo contexts on the pricing link
  localparam logic [7:0] CTX_TERMINATE = 8'd254;
  localparam logic [7:0] CTX_BYPASS = 8'd255;
  /* verilator lint_on UNUSEDPARAM */

  // ITU-T H.265, clause 9.3.2.2, tables 9-5 to 9-37
  // values are {initType 2, initType 1, initType 0}; 154 where the
  // element cannot occur
  function automatic logic [7:0] init_value(input logic [1:0] init_type, input logic [7:0] ctx);
    logic [23:0] values;
    case (ctx)
      8'd0: values = {8'd153, 8'd153, 8'd153};
      8'd1: values = {8'd160, 8'd185, 8'd200};
      8'd2: values = {8'd107, 8'd107, 8'd139};
      8'd3: values = {8'd139, 8'd139, 8'd141};
      8'd4: values = {8'd126, 8'd126, 8'd157};
      8'd5: values = {8'd197, 8'd197, 8'd154};
      8'd6: values = {8'd185, 8'd185, 8'd154};
      8'd7: values = {8'd201, 8'd201, 8'd154};
      8'd8: values = {8'd134, 8'd149, 8'd154};
      8'd9: values = {8'd154, 8'd154, 8'd184};
      8'd10: values = {8'd139, 8'd139, 8'd154};
      8'd11: values = {8'd154, 8'd154, 8'd154};
      8'd12: values = {8'd154, 8'd154, 8'd154};
      8'd13: values = {8'd183, 8'd154, 8'd184};
      8'd14: values = {8'd152, 8'd152, 8'd63};
      8'd15: values = {8'd79, 8'd79, 8'd154};
      8'd16: values = {8'd154, 8'd110, 8'd154};
      8'd17: values = {8'd137, 8'd122, 8'd154};
      8'd18: values = {8'd95, 8'd95, 8'd154};
      8'd19: values = {8'd79, 8'd79, 8'd154};
      8'd20: values = {8'd63, 8'd63, 8'd154};
      8'd21: values = {8'd31, 8'd31, 8'd154};
      8'd22: values = {8'd31, 8'd31, 8'd154};
      8'd23: values = {8'd153, 8'd153, 8'd154};
      8'd24: values = {8'd153, 8'd153, 8'd154};
      8'd25: values = {8'd168, 8'd168, 8'd154};
      8'd26: values = {8'd224, 8'd124, 8'd153};
      8'd27: values = {8'd167, 8'd138, 8'd138};
      8'd28: values = {8'd122, 8'd94, 8'd138};
      8'd29: values = {8'd153, 8'd153, 8'd111};
      8'd30: values = {8'd111, 8'd111, 8'd141};
      8'd31: values = {8'd149, 8'd149, 8'd94};
      8'd32: values = {8'd92, 8'd107, 8'd138};
      8'd33: values = {8'd167, 8'd167, 8'd182};
      8'd34: values = {8'd154, 8'd154, 8'd154};
      8'd35: values = {8'd169, 8'd140, 8'd154};
      8'd36: values = {8'd198, 8'd198, 8'd154};
      8'd37: values = {8'd154, 8'd154, 8'd154};
      8'd38: values = {8'd154, 8'd154, 8'd154};
      8'd39: values = {8'd125, 8'd125, 8'd110};
      8'd40: values = {8'd110, 8'd110, 8'd110};
      8'd41: values = {8'd124, 8'd94, 8'd124};
      8'd42: values = {8'd110, 8'd110, 8'd125};
      8'd43: values = {8'd95, 8'd95, 8'd140};
      8'd44: values = {8'd94, 8'd79, 8'd153};
      8'd45: values = {8'd125, 8'd125, 8'd125};
      8'd46: values = {8'd111, 8'd111, 8'd127};
      8'd47: values = {8'd111, 8'd110, 8'd140};
      8'd48: values = {8'd79, 8'd78, 8'd109};
      8'd49: values = {8'd125, 8'd110, 8'd111};
      8'd50: values = {8'd126, 8'd111, 8'd143};
      8'd51: values = {8'd111, 8'd111, 8'd127};
      8'd52: values = {8'd111, 8'd95, 8'd111};
      8'd53: values = {8'd79, 8'd94, 8'd79};
      8'd54: values = {8'd108, 8'd108, 8'd108};
      8'd55: values = {8'd123, 8'd123, 8'd123};
      8'd56: values = {8'd93, 8'd108, 8'd63};
      8'd57: values = {8'd125, 8'd125, 8'd110};
      8'd58: values = {8'd110, 8'd110, 8'd110};
      8'd59: values = {8'd124, 8'd94, 8'd124};
      8'd60: values = {8'd110, 8'd110, 8'd125};
      8'd61: values = {8'd95, 8'd95, 8'd140};
      8'd62: values = {8'd94, 8'd79, 8'd153};
      8'd63: values = {8'd125, 8'd125, 8'd125};
      8'd64: values = {8'd111, 8'd111, 8'd127};
      8'd65: values = {8'd111, 8'd110, 8'd140};
      8'd66: values = {8'd79, 8'd78, 8'd109};
      8'd67: values = {8'd125, 8'd110, 8'd111};
      8'd68: values = {8'd126, 8'd111, 8'd143};
      8'd69: values = {8'd111, 8'd111, 8'd127};
      8'd70: values = {8'd111, 8'd95, 8'd111};
      8'd71: values = {8'd79, 8'd94, 8'd79};
      8'd72: values = {8'd108, 8'd108, 8'd108};
      8'd73: values = {8'd123, 8'd123, 8'd123};
      8'd74: values = {8'd93, 8'd108, 8'd63};
      8'd75: values = {8'd121, 8'd121, 8'd91};
      8'd76: values = {8'd140, 8'd140, 8'd171};
      8'd77: values = {8'd61, 8'd61, 8'd134};
      8'd78: values = {8'd154, 8'd154, 8'd141};
      8'd79: values = {8'd170, 8'd155, 8'd111};
      8'd80: values = {8'd154, 8'd154, 8'd111};
      8'd81: values = {8'd139, 8'd139, 8'd125};
      8'd82: values = {8'd153, 8'd153, 8'd110};
      8'd83: values = {8'd139, 8'd139, 8'd110};
      8'd84: values = {8'd123, 8'd123, 8'd94};
      8'd85: values = {8'd123, 8'd123, 8'd124};
      8'd86: values = {8'd63, 8'd63, 8'd108};
      8'd87: values = {8'd124, 8'd153, 8'd124};
      8'd88: values = {8'd166, 8'd166, 8'd107};
      8'd89: values = {8'd183, 8'd183, 8'd125};
      8'd90: values = {8'd140, 8'd140, 8'd141};
      8'd91: values = {8'd136, 8'd136, 8'd179};
      8'd92: values = {8'd153, 8'd153, 8'd153};
      8'd93: values = {8'd154, 8'd154, 8'd125};
      8'd94: values = {8'd166, 8'd166, 8'd107};
      8'd95: values = {8'd183, 8'd183, 8'd125};
      8'd96: values = {8'd140, 8'd140, 8'd141};
      8'd97: values = {8'd136, 8'd136, 8'd179};
      8'd98: values = {8'd153, 8'd153, 8'd153};
      8'd99: values = {8'd154, 8'd154, 8'd125};
      8'd100: values = {8'd166, 8'd166, 8'd107};
      8'd101: values = {8'd183, 8'd183, 8'd125};
      8'd102: values = {8'd140, 8'd140, 8'd141};
      8'd103: values = {8'd136, 8'd136, 8'd179};
      8'd104: values = {8'd153, 8'd153, 8'd153};
      8'd105: values = {8'd154, 8'd154, 8'd125};
      8'd106: values = {8'd170, 8'd170, 8'd140};
      8'd107: values = {8'd153, 8'd153, 8'd139};
      8'd108: values = {8'd138, 8'd123, 8'd182};
      8'd109: values = {8'd138, 8'd123, 8'd182};
      8'd110: values = {8'd122, 8'd107, 8'd152};
      8'd111: values = {8'd121, 8'd121, 8'd136};
      8'd112: values = {8'd122, 8'd107, 8'd152};
      8'd113: values = {8'd121, 8'd121, 8'd136};
      8'd114: values = {8'd167, 8'd167, 8'd153};
      8'd115: values = {8'd151, 8'd151, 8'd136};
      8'd116: values = {8'd183, 8'd183, 8'd139};
      8'd117: values = {8'd140, 8'd140, 8'd111};
      8'd118: values = {8'd151, 8'd151, 8'd136};
      8'd119: values = {8'd183, 8'd183, 8'd139};
      8'd120: values = {8'd140, 8'd140, 8'd111};
      8'd121: values = {8'd154, 8'd154, 8'd140};
      8'd122: values = {8'd196, 8'd196, 8'd92};
      8'd123: values = {8'd167, 8'd196, 8'd137};
      8'd124: values = {8'd167, 8'd167, 8'd138};
      8'd125: values = {8'd154, 8'd154, 8'd140};
      8'd126: values = {8'd152, 8'd152, 8'd152};
      8'd127: values = {8'd167, 8'd167, 8'd138};
      8'd128: values = {8'd182, 8'd182, 8'd139};
      8'd129: values = {8'd182, 8'd182, 8'd153};
      8'd130: values = {8'd134, 8'd134, 8'd74};
      8'd131: values = {8'd149, 8'd149, 8'd149};
      8'd132: values = {8'd136, 8'd136, 8'd92};
      8'd133: values = {8'd153, 8'd153, 8'd139};
      8'd134: values = {8'd121, 8'd121, 8'd107};
      8'd135: values = {8'd136, 8'd136, 8'd122};
      8'd136: values = {8'd122, 8'd137, 8'd152};
      8'd137: values = {8'd169, 8'd169, 8'd140};
      8'd138: values = {8'd208, 8'd194, 8'd179};
      8'd139: values = {8'd166, 8'd166, 8'd166};
      8'd140: values = {8'd167, 8'd167, 8'd182};
      8'd141: values = {8'd154, 8'd154, 8'd140};
      8'd142: values = {8'd152, 8'd167, 8'd227};
      8'd143: values = {8'd167, 8'd137, 8'd122};
      8'd144: values = {8'd182, 8'd182, 8'd197};
      8'd145: values = {8'd107, 8'd107, 8'd138};
      8'd146: values = {8'd167, 8'd167, 8'd153};
      8'd147: values = {8'd91, 8'd91, 8'd136};
      8'd148: values = {8'd107, 8'd122, 8'd167};
      8'd149: values = {8'd107, 8'd107, 8'd152};
      8'd150: values = {8'd167, 8'd167, 8'd152};
      default: values = {8'd154, 8'd154, 8'd154};
    endcase
    case (init_type)
      2'd1: init_value = values[15:8];
      2'd2: init_value = values[23:16];
      default: init_value = values[7:0];
    endcase
  endfunction

  // ITU-T H.265, clause 9.3.2.2, {pStateIdx, valMps}
  // the argument keeps the standard's name, which hides init_value()
  /* verilator lint_off VARHIDDEN */
  function automatic logic [6:0] init_state(input logic [7:0] init_value, input logic [5:0] qp);
    logic signed [7:0] slope;
    logic signed [7:0] offset;
    logic [5:0] qp_clipped;
    logic signed [13:0] product;
    logic signed [13:0] pre;
    logic [6:0] pre_clipped;
    slope = $signed({4'd0, init_value[7:4]}) * 8'sd5 - 8'sd45;
    offset = $signed({1'b0, init_value[3:0], 3'd0}) - 8'sd16;
    qp_clipped = (qp > 6'd51) ? 6'd51 : qp;
    product = 14'(slope) * $signed({8'd0, qp_clipped});
    pre = (product >>> 4) + 14'(offset);
    if (pre < 14'sd1) begin
      pre_clipped = 7'd1;
    end else if (pre > 14'sd126) begin
      pre_clipped = 7'd126;
    end else begin
      pre_clipped = pre[6:0];
    end
    if (pre_clipped <= 7'd63) begin
      init_state = {6'(7'd63 - pre_clipped), 1'b0};
    end else begin
      init_state = {6'(pre_clipped - 7'd64), 1'b1};
    end
  endfunction
  /* verilator lint_on VARHIDDEN */

  // rangeTabLps, ITU-T H.265 table 9-46
  function automatic logic [7:0] range_lps(input logic [5:0] p_state, input logic [1:0] q);
    logic [31:0] row;
    case (p_state)
      6'd0: row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: row = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: row = {8'd2, 8'd2, 8'd2, 8'd2};
      default: row = 32'd0;
    endcase
    case (q)
      2'd0: range_lps = row[7:0];
      2'd1: range_lps = row[15:8];
      2'd2: range_lps = row[23:16];
      default: range_lps = row[31:24];
    endcase
  endfunction

  // transIdxLps, ITU-T H.265 table 9-47
  function automatic logic [5:0] next_state_lps(input logic [5:0] p_state);
    case (p_state)
      6'd0: next_state_lps = 6'd0;
      6'd1: next_state_lps = 6'd0;
      6'd2: next_state_lps = 6'd1;
      6'd3: next_state_lps = 6'd2;
      6'd4: next_state_lps = 6'd2;
      6'd5: next_state_lps = 6'd4;
      6'd6: next_state_lps = 6'd4;
      6'd7: next_state_lps = 6'd5;
      6'd8: next_state_lps = 6'd6;
      6'd9: next_state_lps = 6'd7;
      6'd10: next_state_lps = 6'd8;
      6'd11: next_state_lps = 6'd9;
      6'd12: next_state_lps = 6'd9;
      6'd13: next_state_lps = 6'd11;
      6'd14: next_state_lps = 6'd11;
      6'd15: next_state_lps = 6'd12;
      6'd16: next_state_lps = 6'd13;
      6'd17: next_state_lps = 6'd13;
      6'd18: next_state_lps = 6'd15;
      6'd19: next_state_lps = 6'd15;
      6'd20: next_state_lps = 6'd16;
      6'd21: next_state_lps = 6'd16;
      6'd22: next_state_lps = 6'd18;
      6'd23: next_state_lps = 6'd18;
      6'd24: next_state_lps = 6'd19;
      6'd25: next_state_lps = 6'd19;
      6'd26: next_state_lps = 6'd21;
      6'd27: next_state_lps = 6'd21;
      6'd28: next_state_lps = 6'd22;
      6'd29: next_state_lps = 6'd22;
      6'd30: next_state_lps = 6'd23;
      6'd31: next_state_lps = 6'd24;
      6'd32: next_state_lps = 6'd24;
      6'd33: next_state_lps = 6'd25;
      6'd34: next_state_lps = 6'd26;
      6'd35: next_state_lps = 6'd26;
      6'd36: next_state_lps = 6'd27;
      6'd37: next_state_lps = 6'd27;
      6'd38: next_state_lps = 6'd28;
      6'd39: next_state_lps = 6'd29;
      6'd40: next_state_lps = 6'd29;
      6'd41: next_state_lps = 6'd30;
      6'd42: next_state_lps = 6'd30;
      6'd43: next_state_lps = 6'd30;
      6'd44: next_state_lps = 6'd31;
      6'd45: next_state_lps = 6'd32;
      6'd46: next_state_lps = 6'd32;
      6'd47: next_state_lps = 6'd33;
      6'd48: next_state_lps = 6'd33;
      6'd49: next_state_lps = 6'd33;
      6'd50: next_state_lps = 6'd34;
      6'd51: next_state_lps = 6'd34;
      6'd52: next_state_lps = 6'd35;
      6'd53: next_state_lps = 6'd35;
      6'd54: next_state_lps = 6'd35;
      6'd55: next_state_lps = 6'd36;
      6'd56: next_state_lps = 6'd36;
      6'd57: next_state_lps = 6'd36;
      6'd58: next_state_lps = 6'd37;
      6'd59: next_state_lps = 6'd37;
      6'd60: next_state_lps = 6'd37;
      6'd61: next_state_lps = 6'd38;
      6'd62: next_state_lps = 6'd38;
      6'd63: next_state_lps = 6'd63;
      default: next_state_lps = 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] next_state_mps(input logic [5:0] p_state);
    next_state_mps = (p_state >= 6'd62) ? 6'd62 : p_state + 6'd1;
  endfunction

  // cost of a regular bin in 1/256 bit, round(256 * -log2(p))
  function automatic logic [11:0] bin_cost(input logic [5:0] p_state, input logic is_mps);
    logic [23:0] costs;
    // generated by model/gen_cost_table.py
    case (p_state)
      6'd0: costs = {12'd256, 12'd256};
      6'd1: costs = {12'd238, 12'd275};
      6'd2: costs = {12'd221, 12'd294};
      6'd3: costs = {12'd206, 12'd314};
      6'd4: costs = {12'd192, 12'd333};
      6'd5: costs = {12'd180, 12'd352};
      6'd6: costs = {12'd168, 12'd371};
      6'd7: costs = {12'd157, 12'd391};
      6'd8: costs = {12'd148, 12'd410};
      6'd9: costs = {12'd139, 12'd429};
      6'd10: costs = {12'd130, 12'd448};
      6'd11: costs = {12'd122, 12'd468};
      6'd12: costs = {12'd115, 12'd487};
      6'd13: costs = {12'd108, 12'd506};
      6'd14: costs = {12'd102, 12'd525};
      6'd15: costs = {12'd96, 12'd545};
      6'd16: costs = {12'd90, 12'd564};
      6'd17: costs = {12'd85, 12'd583};
      6'd18: costs = {12'd80, 12'd602};
      6'd19: costs = {12'd76, 12'd622};
      6'd20: costs = {12'd72, 12'd641};
      6'd21: costs = {12'd68, 12'd660};
      6'd22: costs = {12'd64, 12'd679};
      6'd23: costs = {12'd60, 12'd699};
      6'd24: costs = {12'd57, 12'd718};
      6'd25: costs = {12'd54, 12'd737};
      6'd26: costs = {12'd51, 12'd756};
      6'd27: costs = {12'd48, 12'd776};
      6'd28: costs = {12'd46, 12'd795};
      6'd29: costs = {12'd43, 12'd814};
      6'd30: costs = {12'd41, 12'd833};
      6'd31: costs = {12'd39, 12'd853};
      6'd32: costs = {12'd37, 12'd872};
      6'd33: costs = {12'd35, 12'd891};
      6'd34: costs = {12'd33, 12'd910};
      6'd35: costs = {12'd31, 12'd930};
      6'd36: costs = {12'd29, 12'd949};
      6'd37: costs = {12'd28, 12'd968};
      6'd38: costs = {12'd26, 12'd987};
      6'd39: costs = {12'd25, 12'd1007};
      6'd40: costs = {12'd24, 12'd1026};
      6'd41: costs = {12'd22, 12'd1045};
      6'd42: costs = {12'd21, 12'd1064};
      6'd43: costs = {12'd20, 12'd1084};
      6'd44: costs = {12'd19, 12'd1103};
      6'd45: costs = {12'd18, 12'd1122};
      6'd46: costs = {12'd17, 12'd1141};
      6'd47: costs = {12'd16, 12'd1161};
      6'd48: costs = {12'd15, 12'd1180};
      6'd49: costs = {12'd15, 12'd1199};
      6'd50: costs = {12'd14, 12'd1218};
      6'd51: costs = {12'd13, 12'd1238};
      6'd52: costs = {12'd12, 12'd1257};
      6'd53: costs = {12'd12, 12'd1276};
      6'd54: costs = {12'd11, 12'd1295};
      6'd55: costs = {12'd11, 12'd1315};
      6'd56: costs = {12'd10, 12'd1334};
      6'd57: costs = {12'd10, 12'd1353};
      6'd58: costs = {12'd9, 12'd1372};
      6'd59: costs = {12'd9, 12'd1392};
      6'd60: costs = {12'd8, 12'd1411};
      6'd61: costs = {12'd8, 12'd1430};
      6'd62: costs = {12'd7, 12'd1449};
      6'd63: costs = {12'd7, 12'd1469};
      default: costs = 24'd0;
    endcase
    bin_cost = is_mps ? costs[23:12] : costs[11:0];
  endfunction

endpackage
