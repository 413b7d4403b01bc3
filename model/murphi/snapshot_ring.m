-- PLANT plants a fault to test the model itself (0 is the design):
-- 1 send set on the last row of a slice, 2 shadow retaken during a copy,
-- 3 snapshot taken at the start of CTU 2, 4 credit returned on arrival,
-- 5 sync and send set in a picture one CTU wide
const
  PLANT: 0;
  NP: 3;
  MAX_ROWS: 9;
  MAX_PICTURE_ROWS: 5;
  MAX_WIDTH: 3;
  MAX_PER_PARTITION: 3;

type
  part_t: 0..NP-1;
  row_t: 0..MAX_ROWS-1;
  row_count_t: 0..MAX_ROWS;
  tag_t: 0..MAX_PICTURE_ROWS-1;
  picture_t: 0..1;
  width_t: 1..MAX_WIDTH;
  ctu_t: 0..MAX_WIDTH-1;
  half_t: 0..1;
  coder_phase_t: enum { WAIT_SNAPSHOT, CTU_START, CODING, SNAPSHOT_POINT, FINISHED };
  macro_state_t: enum { EMPTY, COPYING, FULL };
  half_state_t: enum { FREE, FILLING, SEALED };

  -- context states after `ctus` CTUs of `row`
  contexts_t: record
    row: row_t;
    ctus: 0..MAX_WIDTH;
  end;

  snapshot_t: record
    state: macro_state_t;
    tag: tag_t;
    low_words: contexts_t;
    high_words: contexts_t;
  end;

  block_t: record
    state: half_state_t;
    row: row_t;
    index: 0..1;
    last: boolean;
  end;

var
  -- scenario, fixed at the start state
  rows_first: 1..MAX_PICTURE_ROWS;
  rows_total: row_count_t;
  slice_row: row_t;
  width: array [picture_t] of width_t;
  split_rows: 0..3;

  -- partition
  phase: array [part_t] of coder_phase_t;
  rows_done: array [part_t] of 0..MAX_PER_PARTITION;
  ctu: array [part_t] of ctu_t;
  blocks_sealed: array [part_t] of 0..1;
  shadow: array [part_t] of contexts_t;
  write_half: array [part_t] of half_t;
  read_half: array [part_t] of half_t;
  buffer: array [part_t] of array [half_t] of block_t;
  outgoing: array [part_t] of snapshot_t;
  incoming: array [part_t] of snapshot_t;
  credit: array [part_t] of 0..1;

  -- top, indexed by the sending partition
  snapshot_relay: array [part_t] of snapshot_t;
  credit_relay: array [part_t] of boolean;
  last_served: part_t;

  -- observers
  blocks_emitted: array [row_t] of 0..2;
  row_closed: array [row_t] of boolean;
  row_loaded: array [row_t] of boolean;
  drops: 0..MAX_ROWS;

function picture_of(g: row_count_t): picture_t;
begin
  if g < rows_first then
    return 0;
  end;
  return 1;
end;

function picture_row(g: row_t): tag_t;
begin
  if g < rows_first then
    return g;
  end;
  return g - rows_first;
end;

function is_init(g: row_t): boolean;
begin
  return g = 0 | g = rows_first | g = slice_row | (width[picture_of(g)] < 2 & PLANT != 5);
end;

function is_send(g: row_t): boolean;
begin
  if PLANT = 1 then
    return width[picture_of(g)] >= 2;
  end;
  return g + 1 < rows_total & picture_of(g + 1) = picture_of(g) & !is_init(g + 1);
end;

-- rows whose substream is two blocks: none, even, odd or every row
function two_blocks(g: row_t): boolean;
begin
  return split_rows = 3 | (split_rows != 0 & g % 2 = split_rows - 1);
end;

function rows_of(p: part_t): 0..MAX_PER_PARTITION;
begin
  return (rows_total - p + NP - 1) / NP;
end;

function current_row(p: part_t): row_t;
begin
  return p + NP * rows_done[p];
end;

function row_width(p: part_t): width_t;
begin
  return width[picture_of(current_row(p))];
end;

function snapshot_empty(s: snapshot_t): boolean;
begin
  return s.state = EMPTY;
end;

procedure clear_snapshot(var s: snapshot_t);
begin
  undefine s;
  s.state := EMPTY;
end;

procedure clear_block(var b: block_t);
begin
  undefine b;
  b.state := FREE;
end;

-- a retake reaches the outgoing macro only while a copy runs
procedure retake_shadow(p: part_t; points: 0..MAX_WIDTH);
begin
  if outgoing[p].state = COPYING then
    shadow[p].row := current_row(p);
    shadow[p].ctus := points;
  end;
end;

procedure start_copy(p: part_t);
begin
  outgoing[p].state := COPYING;
  outgoing[p].tag := picture_row(current_row(p));
  retake_shadow(p, 2);
  outgoing[p].low_words := shadow[p];
end;

function snapshot_at_ctu2(p: part_t): boolean;
begin
  return PLANT = 3 & ctu[p] = 2 & is_send(current_row(p));
end;

-- the retake at a CTU start waits while the outgoing copy runs
function retake_waits(p: part_t): boolean;
begin
  if snapshot_at_ctu2(p) then
    return outgoing[p].state != EMPTY;
  end;
  return outgoing[p].state = COPYING & PLANT != 2;
end;

-- a CTU start, and a middle CTU that has no step visible outside the coder
procedure begin_ctu(p: part_t);
var more: boolean;
begin
  more := true;
  while more do
    more := false;
    if retake_waits(p) then
      phase[p] := CTU_START;
    else
      if snapshot_at_ctu2(p) then
        start_copy(p);
      else
        retake_shadow(p, ctu[p]);
      end;
      phase[p] := CODING;
      if ctu[p] != 0 & ctu[p] != row_width(p) - 1 then
        if ctu[p] = 1 & is_send(current_row(p)) & PLANT != 3 then
          phase[p] := SNAPSHOT_POINT;
        else
          ctu[p] := ctu[p] + 1;
          more := true;
        end;
      end;
    end;
  end;
end;

procedure start_row(p: part_t);
begin
  if rows_done[p] = rows_of(p) then
    phase[p] := FINISHED;
    undefine ctu[p];
    undefine blocks_sealed[p];
  else
    ctu[p] := 0;
    blocks_sealed[p] := 0;
    if is_init(current_row(p)) then
      begin_ctu(p);
    else
      phase[p] := WAIT_SNAPSHOT;
    end;
  end;
end;

procedure end_row(p: part_t);
begin
  rows_done[p] := rows_done[p] + 1;
  start_row(p);
end;

procedure credit_pulse(receiver: part_t);
var sender: part_t;
begin
  sender := (receiver + NP - 1) % NP;
  if credit_relay[sender] then
    error "credit pulse while the relay holds one";
  end;
  credit_relay[sender] := true;
end;

procedure open_half(p: part_t);
begin
  if buffer[p][write_half[p]].state = FREE then
    buffer[p][write_half[p]].state := FILLING;
    buffer[p][write_half[p]].row := current_row(p);
    buffer[p][write_half[p]].index := blocks_sealed[p];
    buffer[p][write_half[p]].last := false;
  end;
end;

procedure seal_half(p: part_t; last: boolean);
begin
  buffer[p][write_half[p]].state := SEALED;
  buffer[p][write_half[p]].last := last;
  write_half[p] := 1 - write_half[p];
end;

function settled(): boolean;
begin
  return drops = 0
    & (forall p: part_t do
         phase[p] = FINISHED
         & buffer[p][0].state = FREE
         & buffer[p][1].state = FREE
         & snapshot_empty(outgoing[p])
         & snapshot_empty(incoming[p])
         & snapshot_empty(snapshot_relay[p])
         & credit[p] = 1
         & !credit_relay[p]
       end)
    & (forall g: row_t do
         g >= rows_total | (row_closed[g] & row_loaded[g] = !is_init(g))
       end);
end;

-- pictures of 4 and 5 rows with a slice from row 2 of the second, of 2 and 4
-- rows with a slice from row 2 of the second, or of 5 and 4 rows with a slice
-- from row 2 of the first
ruleset scenario: 0..2; first_width: width_t; second_width: width_t; split: 0..3 do
  startstate "reset"
  begin
    if scenario = 0 then
      rows_first := 4;
      rows_total := 9;
      slice_row := 6;
    elsif scenario = 1 then
      rows_first := 2;
      rows_total := 6;
      slice_row := 4;
    else
      rows_first := 5;
      rows_total := 9;
      slice_row := 2;
    end;
    width[0] := first_width;
    width[1] := second_width;
    split_rows := split;
    for p: part_t do
      undefine shadow[p];
      write_half[p] := 0;
      read_half[p] := 0;
      for h: half_t do
        clear_block(buffer[p][h]);
      end;
      clear_snapshot(outgoing[p]);
      clear_snapshot(incoming[p]);
      clear_snapshot(snapshot_relay[p]);
      credit[p] := 1;
      credit_relay[p] := false;
      rows_done[p] := 0;
      start_row(p);
    end;
    last_served := NP - 1;
    for g: row_t do
      blocks_emitted[g] := 0;
      row_closed[g] := false;
      row_loaded[g] := false;
    end;
    drops := 0;
  end;
end;

ruleset p: part_t do

  -- sync row: load or drop the incoming snapshot
  rule "load snapshot"
    phase[p] = WAIT_SNAPSHOT & incoming[p].state = FULL
  ==>
  var g: row_t;
  begin
    g := current_row(p);
    if incoming[p].tag = picture_row(g) - 1 then
      assert incoming[p].low_words.row = g - 1 & incoming[p].low_words.ctus = 2
        & incoming[p].high_words.row = g - 1 & incoming[p].high_words.ctus = 2
        "loaded snapshot is not the row above after CTU 1";
      assert !row_loaded[g] "row loaded twice";
      row_loaded[g] := true;
      begin_ctu(p);
    else
      drops := drops + 1;
    end;
    clear_snapshot(incoming[p]);
    if PLANT != 4 then
      credit_pulse(p);
    end;
  end;

  rule "ctu start"
    phase[p] = CTU_START & !retake_waits(p)
  ==>
  begin
    begin_ctu(p);
  end;

  rule "block full"
    phase[p] = CODING & ctu[p] = 0 & blocks_sealed[p] = 0 & two_blocks(current_row(p))
    & buffer[p][write_half[p]].state != SEALED
  ==>
  begin
    open_half(p);
    seal_half(p, false);
    blocks_sealed[p] := 1;
  end;

  -- the packer stalls the coder while the write half is sealed
  rule "ctu end"
    phase[p] = CODING & buffer[p][write_half[p]].state != SEALED
    & (ctu[p] != 0 | blocks_sealed[p] = 1 | !two_blocks(current_row(p)))
  ==>
  begin
    open_half(p);
    if ctu[p] = row_width(p) - 1 then
      seal_half(p, true);
    end;
    if ctu[p] = 1 & is_send(current_row(p)) & PLANT != 3 then
      phase[p] := SNAPSHOT_POINT;
    elsif ctu[p] = row_width(p) - 1 then
      end_row(p);
    else
      ctu[p] := ctu[p] + 1;
      begin_ctu(p);
    end;
  end;

  -- waits for the outgoing macro to be free, then retakes and copies
  rule "snapshot point"
    phase[p] = SNAPSHOT_POINT & outgoing[p].state = EMPTY
  ==>
  begin
    start_copy(p);
    if ctu[p] = row_width(p) - 1 then
      end_row(p);
    else
      ctu[p] := ctu[p] + 1;
      begin_ctu(p);
    end;
  end;

  rule "copy done"
    outgoing[p].state = COPYING
  ==>
  begin
    outgoing[p].high_words := shadow[p];
    outgoing[p].state := FULL;
    undefine shadow[p];
  end;

  rule "move start"
    outgoing[p].state = FULL & credit[p] = 1
  ==>
  begin
    if !snapshot_empty(snapshot_relay[p]) then
      error "move started while the relay holds a snapshot";
    end;
    snapshot_relay[p] := outgoing[p];
    clear_snapshot(outgoing[p]);
    credit[p] := 0;
  end;

  rule "move arrive"
    snapshot_relay[p].state = FULL
  ==>
  var receiver: part_t;
  begin
    receiver := (p + 1) % NP;
    if !snapshot_empty(incoming[receiver]) then
      error "snapshot arrived at a full incoming macro";
    end;
    incoming[receiver] := snapshot_relay[p];
    clear_snapshot(snapshot_relay[p]);
    if PLANT = 4 then
      credit_pulse(receiver);
    end;
  end;

  rule "credit arrive"
    credit_relay[p]
  ==>
  begin
    if credit[p] = 1 then
      error "credit arrived at a sender that holds one";
    end;
    credit[p] := 1;
    credit_relay[p] := false;
  end;

end;

-- merger: round robin over the partitions holding a sealed block
rule "merge block"
  exists q: part_t do buffer[q][read_half[q]].state = SEALED end
==>
var q: part_t;
    found: boolean;
    g: row_t;
begin
  found := false;
  for i := 1 to NP do
    if !found & buffer[(last_served + i) % NP][read_half[(last_served + i) % NP]].state = SEALED then
      q := (last_served + i) % NP;
      found := true;
    end;
  end;
  g := buffer[q][read_half[q]].row;
  assert g % NP = q "block from the wrong partition";
  assert !row_closed[g] "block after the last block of its row";
  assert buffer[q][read_half[q]].index = blocks_emitted[g] "block out of order or repeated";
  blocks_emitted[g] := blocks_emitted[g] + 1;
  if buffer[q][read_half[q]].last then
    row_closed[g] := true;
  end;
  clear_block(buffer[q][read_half[q]]);
  read_half[q] := 1 - read_half[q];
  last_served := q;
end;

-- a finished system idles here and nowhere else
rule "idle"
  settled()
==>
begin
end;

invariant "no snapshot dropped"
  drops = 0;

invariant "finished coders leave no snapshot behind"
  (forall p: part_t do phase[p] = FINISHED end)
  -> (forall p: part_t do
        snapshot_empty(outgoing[p]) & snapshot_empty(snapshot_relay[p]) & snapshot_empty(incoming[p])
      end)
     & (forall g: row_t do g >= rows_total | row_loaded[g] = !is_init(g) end);

liveness "every row of both pictures finishes"
  settled();

-- each wait of the design is reached
cover "snapshot point waits for the outgoing macro"
  exists p: part_t do phase[p] = SNAPSHOT_POINT & outgoing[p].state != EMPTY end;

cover "ctu start waits for the copy"
  exists p: part_t do phase[p] = CTU_START end;

cover "coder waits for a free half"
  exists p: part_t do phase[p] = CODING & buffer[p][write_half[p]].state = SEALED end;

cover "snapshot waits for its sync row"
  exists p: part_t do incoming[p].state = FULL & phase[p] != WAIT_SNAPSHOT end;

cover "sync row waits for its snapshot"
  exists p: part_t do phase[p] = WAIT_SNAPSHOT & incoming[p].state = EMPTY end;

cover "full snapshot waits for a credit"
  exists p: part_t do outgoing[p].state = FULL & credit[p] = 0 end;

cover "merger chooses among three partitions"
  forall p: part_t do buffer[p][read_half[p]].state = SEALED end;
