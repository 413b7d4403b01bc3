module binarizer
  import binarizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        q_valid,
  input  logic        q_ready,
  output logic [63:0] q_data,
  output logic        busy,
  output logic        bad_word
);

  logic        take;
  logic        work_valid;
  work_t       work;
  logic        decode_held;
  logic        item_valid;
  logic        item_ready;
  item_t       item;
  logic        sequencer_held;
  logic        queued_valid;
  logic        queued_ready;
  item_t       queued;
  logic        expand_held;
  logic        chunk_valid;
  logic        chunk_ready;
  logic [63:0] chunk;
  logic        packer_held;

  // the syntax ingress before this unit registers the link, so ready is the front stages' advance
  assign in_ready = take;

  binarizer_decode decode (
    .clk(clk),
    .rst_n(rst_n),
    .next_valid(in_valid),
    .next_word(in_data),
    .take(take),
    .work_valid(work_valid),
    .work(work),
    .held(decode_held),
    .bad_word(bad_word)
  );

  binarizer_sequencer sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .work_valid(work_valid),
    .work(work),
    .take(take),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .held(sequencer_held)
  );

  // item queue, so that the sequencer's stall leaves from a flop
  link_in_reg #(
    .WIDTH($bits(item_t))
  ) item_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(item_valid),
    .in_ready(item_ready),
    .in_data(item),
    .out_valid(queued_valid),
    .out_ready(queued_ready),
    .out_data(queued)
  );

  binarizer_expand expand (
    .clk(clk),
    .rst_n(rst_n),
    .item_valid(queued_valid),
    .item_ready(queued_ready),
    .item(queued),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk(chunk),
    .held(expand_held)
  );

  binarizer_packer packer (
    .clk(clk),
    .rst_n(rst_n),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk(chunk),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .held(packer_held)
  );

  assign busy = decode_held | sequencer_held | queued_valid | expand_held | packer_held;

endmodule
