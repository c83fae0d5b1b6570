-- Awka-DTF transaction events, rows and markers as messages

const
  ROW_ITEMS: 2;
  BUFFER_ROWS: 3;
  STORE_ROWS: 4;
  SEQ_COUNT: 8;
  PIPE_DEPTH: 2;
  CYCLES: 5;
  MAX_COUNT: 7;

type
  seq_t: 0..SEQ_COUNT-1;
  distance_t: 0..SEQ_COUNT-1;
  count_t: 0..MAX_COUNT;
  record_id_t: 0..CYCLES;
  kept_t: enum {NONE, ADMITTED, REFUSED};
  item_kind_t: enum {RECORD_ITEM, MARKER_ITEM};

  item_t: record
    kind: item_kind_t;
    id: record_id_t;
    aborts: count_t;
    lost: count_t;
    aborted_refused: count_t;
  end;

  row_t: record
    used: 0..ROW_ITEMS;
    item: array [0..ROW_ITEMS-1] of item_t;
  end;

  -- one input cycle after event acceptance
  cycle_t: record
    kept: kept_t;
    id: record_id_t;
    begin_event: boolean;
    commit_event: boolean;
    abort_event: boolean;
  end;

var
  -- load-store unit and transaction control
  cycles_left: 0..CYCLES;
  next_id: record_id_t;
  control_in_txn: boolean;
  illegal_events: 0..3*CYCLES+3;

  -- admission to packer
  pipe: array [0..PIPE_DEPTH-1] of cycle_t;
  pipe_count: 0..PIPE_DEPTH;

  -- packer
  in_txn: boolean;
  head_seq: seq_t;
  tail_seq: seq_t;
  spec_seq: seq_t;
  commit_seq: seq_t;
  open_row: row_t;
  buffer: array [seq_t] of row_t;
  pending_aborts: count_t;
  pending_lost: count_t;
  pending_aborted_refused: count_t;
  held_refused: count_t;
  rollback_pending: boolean;
  rollback_seq: seq_t;

  -- store
  written_seq: seq_t;
  read_seq: seq_t;
  store_commit_seq: seq_t;
  sram: array [0..STORE_ROWS-1] of row_t;

  -- decoder and the reference outcome
  expected: array [0..CYCLES-1] of record_id_t;
  expected_count: 0..CYCLES;
  txn_records: array [0..CYCLES-1] of record_id_t;
  txn_count: 0..CYCLES;
  txn_refused: count_t;
  true_aborts: count_t;
  true_lost: count_t;
  true_aborted_refused: count_t;
  seen_aborts: count_t;
  seen_lost: count_t;
  seen_aborted_refused: count_t;

function distance(origin: seq_t; target: seq_t): distance_t;
begin
  return (target + SEQ_COUNT - origin) % SEQ_COUNT;
end;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_COUNT;
end;

function pending_counts(): boolean;
begin
  return pending_aborts > 0 | pending_lost > 0 | pending_aborted_refused > 0;
end;

function worst_items(c: cycle_t): 0..ROW_ITEMS+1;
begin
  -- a record, a marker ahead of it, and the padding of a row closed by a begin
  return (c.kept = ADMITTED ? 2 : 0) + (c.begin_event ? ROW_ITEMS-1 : 0);
end;

function in_flight_items(): 0..PIPE_DEPTH*(ROW_ITEMS+1);
var total: 0..PIPE_DEPTH*(ROW_ITEMS+1);
begin
  total := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      total := total + worst_items(pipe[i]);
    endif;
  endfor;
  return total;
end;

-- items from the oldest unread row (store) or untaken row (buffer) up to the open row
function store_items(): 0..SEQ_COUNT*ROW_ITEMS;
begin
  return distance(read_seq, head_seq) * ROW_ITEMS + open_row.used;
end;

function buffer_items(): 0..SEQ_COUNT*ROW_ITEMS;
begin
  return distance(tail_seq, head_seq) * ROW_ITEMS + open_row.used;
end;

function room_for(items: 0..SEQ_COUNT*ROW_ITEMS): boolean;
begin
  return store_items() + items <= STORE_ROWS * ROW_ITEMS
       & buffer_items() + items <= BUFFER_ROWS * ROW_ITEMS;
end;

procedure clear_row(var r: row_t);
begin
  r.used := 0;
  undefine r.item;
end;

procedure close_row();
begin
  assert buffer_items() <= BUFFER_ROWS * ROW_ITEMS "row buffer overflow";
  assert distance(read_seq, head_seq) < STORE_ROWS "store overflow";
  buffer[head_seq] := open_row;
  clear_row(open_row);
  head_seq := next_seq(head_seq);
  if !in_txn then
    commit_seq := head_seq;
  endif;
end;

procedure put_item(it: item_t);
begin
  assert open_row.used < ROW_ITEMS "open row already full";
  open_row.item[open_row.used] := it;
  open_row.used := open_row.used + 1;
  assert room_for(0) "admitted item does not fit";
  if open_row.used = ROW_ITEMS then
    close_row();
  endif;
end;

procedure put_marker();
var it: item_t;
begin
  it.kind := MARKER_ITEM;
  undefine it.id;
  it.aborts := pending_aborts;
  it.lost := pending_lost;
  it.aborted_refused := pending_aborted_refused;
  put_item(it);
  pending_aborts := 0;
  pending_lost := 0;
  pending_aborted_refused := 0;
end;

procedure put_record(id: record_id_t);
var it: item_t;
begin
  it.kind := RECORD_ITEM;
  it.id := id;
  undefine it.aborts;
  undefine it.lost;
  undefine it.aborted_refused;
  put_item(it);
end;

procedure saturating_add(var x: count_t; y: count_t);
begin
  if x + y > MAX_COUNT then
    x := MAX_COUNT;
  else
    x := x + y;
  endif;
end;

-- reference outcome of one cycle, straight from the interface tables
procedure reference_cycle(c: cycle_t; inside: boolean);
begin
  if c.kept = ADMITTED then
    if inside then
      txn_records[txn_count] := c.id;
      txn_count := txn_count + 1;
    else
      expected[expected_count] := c.id;
      expected_count := expected_count + 1;
    endif;
  elsif c.kept = REFUSED then
    if inside then
      txn_refused := txn_refused + 1;
    else
      true_lost := true_lost + 1;
    endif;
  endif;

  if c.commit_event then
    for i: 0..CYCLES-1 do
      if i < txn_count then
        expected[expected_count] := txn_records[i];
        expected_count := expected_count + 1;
      endif;
    endfor;
    true_lost := true_lost + txn_refused;
  endif;

  if c.abort_event then
    true_aborts := true_aborts + 1;
    true_aborted_refused := true_aborted_refused + txn_refused;
  endif;

  if c.commit_event | c.abort_event then
    txn_count := 0;
    undefine txn_records;
    txn_refused := 0;
  endif;
end;

------------------------------------------------------------------------
-- load-store unit cycle and event acceptance

ruleset kept: kept_t; begin_in: boolean; commit_in: boolean; abort_in: boolean do
  rule "input cycle"
    cycles_left > 0
    & pipe_count < PIPE_DEPTH
    & (kept != NONE | begin_in | commit_in | abort_in)
  ==>
  var c: cycle_t;
  begin
    c.kept := kept;
    c.begin_event := false;
    c.commit_event := false;
    c.abort_event := false;

    -- admission against the worst case already on its way
    if kept = ADMITTED then
      if !room_for(in_flight_items() + 2 + (begin_in ? ROW_ITEMS-1 : 0)) then
        c.kept := REFUSED;
      endif;
    endif;
    if c.kept = ADMITTED then
      c.id := next_id;
      next_id := next_id + 1;
    else
      undefine c.id;
    endif;

    -- acceptance table
    if control_in_txn then
      if abort_in then
        c.abort_event := true;
        if commit_in then
          illegal_events := illegal_events + 1;
        endif;
      elsif commit_in then
        c.commit_event := true;
      endif;
      if begin_in then
        if abort_in | commit_in then
          c.begin_event := true;
        else
          illegal_events := illegal_events + 1;
        endif;
      endif;
    else
      if begin_in then
        c.begin_event := true;
      endif;
      if commit_in then
        illegal_events := illegal_events + 1;
      endif;
      if abort_in then
        illegal_events := illegal_events + 1;
      endif;
    endif;

    reference_cycle(c, control_in_txn);
    if c.commit_event | c.abort_event then
      control_in_txn := false;
    endif;
    if c.begin_event then
      control_in_txn := true;
    endif;

    pipe[pipe_count] := c;
    pipe_count := pipe_count + 1;
    cycles_left := cycles_left - 1;
  endrule;
endruleset;

-- after the last cycle an open transaction still ends
ruleset do_commit: boolean do
  rule "end transaction"
    cycles_left = 0 & control_in_txn & pipe_count < PIPE_DEPTH
  ==>
  var c: cycle_t;
  begin
    c.kept := NONE;
    undefine c.id;
    c.begin_event := false;
    c.commit_event := do_commit;
    c.abort_event := !do_commit;
    reference_cycle(c, true);
    control_in_txn := false;
    pipe[pipe_count] := c;
    pipe_count := pipe_count + 1;
  endrule;
endruleset;

------------------------------------------------------------------------
-- packer: one cycle's bundle, then its events

rule "packer takes a cycle"
  pipe_count > 0
==>
var c: cycle_t;
begin
  c := pipe[0];
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    endif;
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;

  if c.kept = REFUSED then
    if in_txn then
      saturating_add(held_refused, 1);
    else
      saturating_add(pending_lost, 1);
    endif;
  endif;

  if c.kept = ADMITTED then
    if !in_txn & pending_counts() then
      put_marker();
    endif;
    put_record(c.id);
  endif;

  if c.commit_event then
    if !in_txn then
      error "commit outside a transaction reached the packer";
    endif;
    saturating_add(pending_lost, held_refused);
    held_refused := 0;
    in_txn := false;
    commit_seq := head_seq;
  endif;

  if c.abort_event then
    if !in_txn then
      error "abort outside a transaction reached the packer";
    endif;
    saturating_add(pending_aborts, 1);
    saturating_add(pending_aborted_refused, held_refused);
    held_refused := 0;
    in_txn := false;

    -- drop the transaction's rows still in the buffer
    for s: seq_t do
      if distance(spec_seq, s) < distance(spec_seq, head_seq) then
        undefine buffer[s];
      endif;
    endfor;
    clear_row(open_row);
    if distance(read_seq, tail_seq) > distance(read_seq, spec_seq) then
      tail_seq := spec_seq;
    endif;
    head_seq := spec_seq;
    commit_seq := spec_seq;

    if rollback_pending then
      if distance(read_seq, spec_seq) < distance(read_seq, rollback_seq) then
        rollback_seq := spec_seq;
      endif;
    else
      rollback_seq := spec_seq;
    endif;
    rollback_pending := true;
  endif;

  if c.begin_event then
    if in_txn then
      error "begin inside a transaction reached the packer";
    endif;
    if open_row.used > 0 then
      close_row();
    endif;
    in_txn := true;
    spec_seq := head_seq;
    commit_seq := head_seq;
  endif;
end;

rule "idle close"
  pipe_count = 0 & !in_txn & (open_row.used > 0 | pending_counts())
  & (!pending_counts() | room_for(1))
==>
begin
  if pending_counts() then
    put_marker();
  endif;
  if open_row.used > 0 then
    close_row();
  endif;
end;

------------------------------------------------------------------------
-- store

-- The store sees pointer moves in the packer's order, a rollback first.
rule "store sees commit_seq"
  store_commit_seq != commit_seq
  & !rollback_pending
==>
begin
  store_commit_seq := commit_seq;
end;

rule "store rollback"
  rollback_pending
==>
begin
  if distance(read_seq, written_seq) > distance(read_seq, rollback_seq) then
    written_seq := rollback_seq;
  endif;
  rollback_pending := false;
  undefine rollback_seq;
end;

-- A rollback reaches the store ahead of any row that the packer offers after
-- the abort. Applied late, it would move written_seq back over a new row.
rule "store writes a row"
  distance(read_seq, tail_seq) < distance(read_seq, head_seq)
  & !rollback_pending
==>
begin
  if tail_seq != written_seq then
    error "row offered out of sequence";
  endif;
  if distance(read_seq, written_seq) >= STORE_ROWS then
    error "store written past its unread rows";
  endif;
  sram[written_seq % STORE_ROWS] := buffer[tail_seq];
  undefine buffer[tail_seq];
  tail_seq := next_seq(tail_seq);
  written_seq := next_seq(written_seq);
end;

rule "store reads a row for the decoder"
  distance(read_seq, store_commit_seq) > 0
  & distance(read_seq, written_seq) > 0
==>
var r: row_t;
begin
  if distance(read_seq, store_commit_seq) > distance(read_seq, head_seq) then
    error "read limit past the packer's rows";
  endif;
  r := sram[read_seq % STORE_ROWS];
  if isundefined(r.used) then
    error "row read before it was written";
  endif;
  for i: 0..ROW_ITEMS-1 do
    if i < r.used then
      if r.item[i].kind = RECORD_ITEM then
        if expected_count = 0 then
          error "record read that is not committed";
        endif;
        if r.item[i].id != expected[0] then
          error "record read out of order or speculative";
        endif;
        for k: 0..CYCLES-2 do
          if k + 1 < expected_count then
            expected[k] := expected[k+1];
          endif;
        endfor;
        undefine expected[expected_count-1];
        expected_count := expected_count - 1;
      else
        saturating_add(seen_aborts, r.item[i].aborts);
        saturating_add(seen_lost, r.item[i].lost);
        saturating_add(seen_aborted_refused, r.item[i].aborted_refused);
      endif;
    endif;
  endfor;
  undefine sram[read_seq % STORE_ROWS];
  read_seq := next_seq(read_seq);
end;

------------------------------------------------------------------------
-- every run must drain to the reference outcome

rule "drained"
  cycles_left = 0 & pipe_count = 0 & !control_in_txn & !in_txn
  & open_row.used = 0 & !pending_counts() & !rollback_pending
  & tail_seq = head_seq & read_seq = written_seq & read_seq = head_seq
  & store_commit_seq = commit_seq
==>
begin
  if expected_count != 0 then
    error "committed record never reached the trace";
  endif;
  if seen_lost != true_lost then
    error "lost count differs from the refusals";
  endif;
  if seen_aborts != true_aborts then
    error "abort count differs";
  endif;
  if seen_aborted_refused != true_aborted_refused then
    error "aborted_refused count differs";
  endif;
end;

invariant "marker counts never run ahead"
  seen_lost <= true_lost
  & seen_aborts <= true_aborts
  & seen_aborted_refused <= true_aborted_refused;

invariant "no row read before commit"
  distance(read_seq, store_commit_seq) <= distance(read_seq, commit_seq);

invariant "packer and transaction control agree once the pipe is empty"
  pipe_count > 0 | in_txn = control_in_txn;

startstate
begin
  cycles_left := CYCLES;
  next_id := 0;
  control_in_txn := false;
  illegal_events := 0;
  undefine pipe;
  pipe_count := 0;

  in_txn := false;
  head_seq := 0;
  tail_seq := 0;
  spec_seq := 0;
  commit_seq := 0;
  clear_row(open_row);
  undefine buffer;
  pending_aborts := 0;
  pending_lost := 0;
  pending_aborted_refused := 0;
  held_refused := 0;
  rollback_pending := false;
  undefine rollback_seq;

  written_seq := 0;
  read_seq := 0;
  store_commit_seq := 0;
  undefine sram;

  undefine expected;
  expected_count := 0;
  undefine txn_records;
  txn_count := 0;
  txn_refused := 0;
  true_aborts := 0;
  true_lost := 0;
  true_aborted_refused := 0;
  seen_aborts := 0;
  seen_lost := 0;
  seen_aborted_refused := 0;
end;
