module cabac_row_tag_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   syn_valid,
  input logic [7:0]   syn_ready,
  input logic [511:0] syn_data,
  input logic [7:0]   rate_req_valid,
  input logic [7:0]   rate_req_ready,
  input logic [511:0] rate_req_data,
  input logic [7:0]   rate_rsp_valid,
  input logic [7:0]   rate_rsp_ready,
  input logic [447:0] rate_rsp_data,
  input logic         bs_valid,
  input logic         bs_ready,
  input logic [127:0] bs_data,
  input logic         bs_head,
  input logic         reg_req,
  input logic         reg_write,
  input logic [5:0]   reg_addr,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import cabac_stimulus_pkg::*;

  localparam int PARTS = 8;
  localparam logic [5:0] FIRST_ADDR = 6'h08;
  // two reads of one word count as back to back when the second request
  // follows the first acknowledge within this many cycles
  localparam int BACK_TO_BACK = 120;

  // Every move of partition p is bracketed by two cycles seen at the ports.
  // It cannot start before the CTU_END of CTU 1 of its send row is accepted,
  // and it has passed the relay once the row that loads it has coded bytes or
  // has had a pricing candidate priced against its first retake.
  typedef struct {
    int row;
    bit send;
    bit sync;
    int ctu_starts;
    int ctu_ends;
    int first_retake;
    int send_index;
    int source;
    longint possible;
    longint passed;
    longint loaded;
  } row_record_t;

  typedef struct {
    int tag;
    longint opened;
  } candidate_t;

  typedef logic [15:0] field_list_t[$];

  class tag_read;
    int index;
    logic [31:0] data;
    longint start;
    longint finish;
    bit spans_reset;
    field_list_t allowed[2];
  endclass

  longint cycle;
  bit in_reset;
  int retakes[PARTS];
  int block_head[PARTS];
  int bound[PARTS];
  row_record_t rows[PARTS][$];
  int send_rows[PARTS][$];
  longint opened[PARTS][int];
  candidate_t closed[PARTS][$];
  int observed[PARTS];
  int round_robin;

  bit reading;
  int read_index;
  longint read_start;
  bit read_spans_reset;
  field_list_t read_allowed[2];
  tag_read finished[$];
  tag_read previous;
  bit waiting_ack;

  int errors;
  int reads;
  int changes;
  int open_reads;
  int wide_reads;
  int cancelled;
  int spanning;
  string faults[$];

  initial begin
    cycle = 0;
    in_reset = 1'b1;
    round_robin = 0;
    errors = 0;
    reads = 0;
    changes = 0;
    open_reads = 0;
    wide_reads = 0;
    cancelled = 0;
    spanning = 0;
    waiting_ack = 1'b0;
    reading = 1'b0;
    previous = null;
    clear();
  end

  function automatic void clear();
    for (int p = 0; p < PARTS; p++) begin
      rows[p].delete();
      send_rows[p].delete();
      opened[p].delete();
      closed[p].delete();
      retakes[p] = 0;
      block_head[p] = 0;
      bound[p] = 0;
      observed[p] = 0;
    end
  endfunction

  // field values
  function automatic logic [15:0] field_value(int p, int moves);
    if (moves == 0) return 16'h0000;
    return {4'b1000, 12'(rows[p][send_rows[p][moves - 1]].row)};
  endfunction

  function automatic int lower(int p, longint at);
    int moves;
    moves = 0;
    foreach (rows[p][i]) begin
      if (rows[p][i].send && rows[p][i].passed >= 0 && rows[p][i].passed <= at) moves = rows[p][i].send_index + 1;
    end
    return moves;
  endfunction

  function automatic int upper(int p, longint at);
    int moves;
    moves = 0;
    foreach (rows[p][i]) begin
      if (rows[p][i].send && rows[p][i].possible >= 0 && rows[p][i].possible <= at) moves++;
    end
    return moves;
  endfunction

  function automatic field_list_t allowed_values(int p, longint start, longint finish);
    field_list_t values;
    int high;
    high = upper(p, finish);
    for (int k = lower(p, start); k <= high; k++) values.push_back(field_value(p, k));
    return values;
  endfunction

  function automatic string value_list(field_list_t values);
    string text;
    text = "";
    foreach (values[k]) text = {text, (k == 0) ? "" : " or ", $sformatf("%04h", values[k])};
    return text;
  endfunction

  // a word read with no traffic left in flight
  function automatic logic [31:0] settled(int index);
    logic [31:0] word;
    for (int half = 0; half < 2; half++) begin
      word[16*half +: 16] = field_value(2 * index + half, send_rows[2 * index + half].size());
    end
    return word;
  endfunction

  // the last row taken on link p has its snapshot from the row above, if it needs one
  function automatic bit row_loaded(int p);
    int last;
    last = rows[p].size() - 1;
    return last < 0 || !rows[p][last].sync || rows[p][last].loaded >= 0;
  endfunction

  // the register to read next: that of the oldest move that may have started
  // and that no read has shown yet, else each in turn
  function automatic int focus();
    int best;
    int best_order;
    int order;
    best = -1;
    best_order = 0;
    for (int p = 0; p < PARTS; p++) begin
      if (observed[p] < upper(p, cycle)) begin
        order = PARTS * send_rows[p][observed[p]] + p;
        if (best < 0 || order < best_order) begin
          best = p;
          best_order = order;
        end
      end
    end
    if (best >= 0) return best / 2;
    round_robin = (round_robin + 1) % (PARTS / 2);
    return round_robin;
  endfunction

  function automatic void judge(tag_read entry);
    field_list_t values;
    logic [15:0] field;
    bit found;
    int widest;
    int p;
    widest = 0;
    for (int half = 0; half < 2; half++) begin
      p = 2 * entry.index + half;
      field = entry.data[16*half +: 16];
      if (entry.spans_reset) values = entry.allowed[half];
      else values = allowed_values(p, entry.start, entry.finish);
      if (values.size() > widest) widest = values.size();
      found = 1'b0;
      foreach (values[k]) if (field === values[k]) found = 1'b1;
      if (!found) begin
        errors++;
        faults.push_back($sformatf("ROW_TAG_%0d%0d read %08h (cycles %0d to %0d): partition %0d field %04h, expected %s", 2 * entry.index,
                                   2 * entry.index + 1, entry.data, entry.start, entry.finish, p, field, value_list(values)));
      end
    end
    if (widest == 2) open_reads++;
    if (widest > 2) wide_reads++;
  endfunction

  // reads are judged once later evidence can no longer narrow them
  function automatic void settle();
    while (finished.size() != 0) judge(finished.pop_front());
  endfunction

  function automatic void note_read(tag_read entry);
    reads++;
    if (previous != null && previous.index == entry.index && entry.start - previous.finish <= BACK_TO_BACK && previous.data !== entry.data) changes++;
    previous = entry;
    for (int half = 0; half < 2; half++) begin
      int p;
      p = 2 * entry.index + half;
      for (int k = send_rows[p].size(); k > observed[p]; k--) begin
        if (entry.data[16*half +: 16] === field_value(p, k)) begin
          observed[p] = k;
          break;
        end
      end
    end
    finished.push_back(entry);
  endfunction

  // syntax words
  function automatic void syntax_word(int p, logic [63:0] word);
    row_record_t entry;
    int last;
    if (word[63:58] == KIND_ROW_START) begin
      last = rows[p].size() - 1;
      if (last >= 0) retakes[p] += rows[p][last].ctu_starts + int'(rows[p][last].send);
      entry.row = int'(word[46:35]);
      entry.send = word[47];
      entry.sync = word[48];
      entry.ctu_starts = 0;
      entry.ctu_ends = 0;
      entry.first_retake = retakes[p] + 1;
      entry.send_index = entry.send ? send_rows[p].size() : -1;
      entry.source = -1;
      entry.possible = -1;
      entry.passed = -1;
      entry.loaded = -1;
      if (entry.send) send_rows[p].push_back(rows[p].size());
      rows[p].push_back(entry);
      return;
    end
    last = rows[p].size() - 1;
    if (last < 0) return;
    if (word[63:58] == KIND_CTU_START) rows[p][last].ctu_starts++;
    if (word[63:58] == KIND_CTU_END) begin
      rows[p][last].ctu_ends++;
      if (rows[p][last].ctu_ends == 2 && rows[p][last].send) rows[p][last].possible = cycle;
    end
  endfunction

  // Row i of partition p loads the move of the row above it from the
  // partition before p: the first send row there with that row number that
  // no other row has loaded. A snapshot that was dropped for its tag is
  // passed over, and later evidence covers it.
  function automatic void loaded(int p, int i, longint at);
    int sender;
    int index;
    if (!rows[p][i].sync) return;
    if (rows[p][i].loaded < 0 || at < rows[p][i].loaded) rows[p][i].loaded = at;
    sender = (p + PARTS - 1) % PARTS;
    if (rows[p][i].source < 0) begin
      for (int k = bound[sender]; k < rows[sender].size() && rows[p][i].source < 0; k++) begin
        if (rows[sender][k].send && rows[sender][k].row == (rows[p][i].row + 4095) % 4096) rows[p][i].source = k;
      end
      if (rows[p][i].source < 0) return;
      bound[sender] = rows[p][i].source + 1;
    end
    index = rows[p][i].source;
    if (rows[sender][index].passed < 0 || at < rows[sender][index].passed) rows[sender][index].passed = at;
  endfunction

  function automatic void pricing_beat(int p, logic [63:0] data);
    int tag;
    candidate_t entry;
    tag = int'(data[63:52]);
    if (!opened[p].exists(tag)) opened[p][tag] = cycle;
    if (data[51]) begin
      entry.tag = tag;
      entry.opened = opened[p][tag];
      closed[p].push_back(entry);
      opened[p].delete(tag);
    end
  endfunction

  function automatic void pricing_result(int p, logic [55:0] data);
    int tag;
    int copy_number;
    longint at;
    tag = int'(data[55:44]);
    copy_number = int'(data[43:32]);
    at = -1;
    foreach (closed[p][k]) begin
      if (closed[p][k].tag == tag) begin
        at = closed[p][k].opened;
        closed[p].delete(k);
        break;
      end
    end
    if (at < 0 || copy_number == 0) return;
    foreach (rows[p][i]) if (rows[p][i].first_retake <= copy_number) loaded(p, i, at);
  endfunction

  function automatic void block_header(int p, int row, bit last);
    if (block_head[p] >= rows[p].size() || rows[p][block_head[p]].row != row) return;
    loaded(p, block_head[p], cycle);
    if (last) block_head[p]++;
  endfunction

  // reads in flight when rst_n falls may return the old value or the cleared one
  function automatic void enter_reset();
    settle();
    if (reading) begin
      for (int half = 0; half < 2; half++) begin
        read_allowed[half] = allowed_values(2 * read_index + half, read_start, cycle);
        read_allowed[half].push_back(16'h0000);
      end
      read_spans_reset = 1'b1;
      spanning++;
    end
    clear();
  endfunction

  function automatic void finish_read();
    tag_read entry;
    entry = new();
    entry.index = read_index;
    entry.data = reg_rdata;
    entry.start = read_start;
    entry.finish = cycle;
    entry.spans_reset = read_spans_reset;
    entry.allowed = read_allowed;
    note_read(entry);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (!in_reset) enter_reset();
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      for (int p = 0; p < PARTS; p++) begin
        if (syn_valid[p] && syn_ready[p]) syntax_word(p, syn_data[64*p +: 64]);
        if (rate_req_valid[p] && rate_req_ready[p]) pricing_beat(p, rate_req_data[64*p +: 64]);
        if (rate_rsp_valid[p] && rate_rsp_ready[p]) pricing_result(p, rate_rsp_data[56*p +: 56]);
      end
      if (bs_valid && bs_ready && bs_head) block_header(int'(bs_data[127:125]), int'(bs_data[124:113]), bs_data[101]);
    end

    // register reads of the four row tag words
    if (!reading && !waiting_ack && reg_req === 1'b1 && reg_write === 1'b0 && reg_addr >= FIRST_ADDR && reg_addr < FIRST_ADDR + 6'd4) begin
      reading = 1'b1;
      read_index = int'(reg_addr - FIRST_ADDR);
      read_start = cycle;
      read_spans_reset = 1'b0;
    end
    if (reading && reg_ack === 1'b1) begin
      finish_read();
      reading = 1'b0;
      waiting_ack = 1'b1;
    end else if (reading && reg_req !== 1'b1) begin
      cancelled++;
      reading = 1'b0;
    end
    if (waiting_ack && reg_req !== 1'b1 && reg_ack !== 1'b1) waiting_ack = 1'b0;
  end

endmodule
