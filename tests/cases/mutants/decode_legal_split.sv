// binarizer_decode behind a syntax source that codes split_cu_flag only for
// CUs above 8x8: a word at y0/8 of 3 would lie on an 8x8 CU, so it is moved to 2
module decode_legal_split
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

  logic [63:0] legal_word;

  always_comb begin
    legal_word = next_word;
    if (next_word[63:58] == 6'h18 && next_word[6:4] == 3'd3) begin
      legal_word[6:4] = 3'd2;
    end
  end

  binarizer_decode u_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .next_valid (next_valid),
    .next_word  (legal_word),
    .take       (take),
    .work_valid (work_valid),
    .work       (work),
    .held       (held),
    .bad_word   (bad_word)
  );

endmodule
