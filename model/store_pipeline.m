-- Awka-DTF packer, speculative store and credit link, cycle by cycle

const
  ROW_UNITS: 3;
  BUFFER_ROWS: 4;
  STORE_ROWS: 6;
  SEQ_COUNT: 12;
  MAX_BUNDLE: 2;        -- one record and a marker
  IDLE: 2;
  GRANT: 3;

type
  seq_t: 0..SEQ_COUNT-1;
  distance_t: 0..SEQ_COUNT-1;
  fill_t: 0..ROW_UNITS-1;
  units_t: 0..2*SEQ_COUNT*ROW_UNITS;
  credit_t: 0..GRANT;

  -- one input cycle on its way down the pipeline
  stage_t: record
    records: 0..1;
    refused: boolean;
    in_txn: boolean;
    begin_event: boolean;
    commit_event: boolean;
    abort_event: boolean;
    marker: boolean;
  end;

var
  -- transaction control (C1, C2)
  control_in_txn: boolean;
  admit_ok: boolean;

  -- C5 and C6; C3 and C4 only delay a cycle and are left out
  stage: array [5..6] of stage_t;

  -- packer
  in_txn: boolean;
  head_seq: seq_t;
  tail_seq: seq_t;
  fill: fill_t;
  spec_seq: seq_t;
  commit_seq: seq_t;
  marker_pending: boolean;
  held_refused: boolean;
  idle_count: 0..IDLE;
  rollback: boolean;
  rollback_seq: seq_t;

  -- store
  write_slot: boolean;
  written_seq: seq_t;
  read_seq: seq_t;
  slot_current: array [0..STORE_ROWS-1] of boolean;
  credit_in: boolean;
  credits: credit_t;
  read_data_valid: boolean;

  -- trace output
  beat0: boolean;
  beat1: boolean;

  -- fabric
  fabric_holds: credit_t;
  fabric_granted: credit_t;

function distance(origin: seq_t; target: seq_t): distance_t;
begin
  return (target + SEQ_COUNT - origin) % SEQ_COUNT;
end;

function add_seq(s: seq_t; n: 0..2): seq_t;
begin
  return (s + n) % SEQ_COUNT;
end;

-- seq a is past seq b, both at or after read_seq
function past(a: seq_t; b: seq_t): boolean;
begin
  return distance(read_seq, a) > distance(read_seq, b);
end;

function empty_stage(): stage_t;
var s: stage_t;
begin
  s.records := 0;
  s.refused := false;
  s.in_txn := false;
  s.begin_event := false;
  s.commit_event := false;
  s.abort_event := false;
  s.marker := false;
  return s;
end;

procedure shift_back(var s: seq_t);
begin
  s := (s + SEQ_COUNT - 1) % SEQ_COUNT;
end;

-- Every sequence number is taken relative to read_seq, which stays 0, to
-- avoid multiplying the states by the counter's period.
procedure rebase();
var first: boolean;
begin
  shift_back(read_seq);
  shift_back(head_seq);
  shift_back(tail_seq);
  if in_txn then
    shift_back(spec_seq);
  endif;
  shift_back(commit_seq);
  shift_back(written_seq);
  if rollback then
    shift_back(rollback_seq);
  endif;
  for i: 0..STORE_ROWS-2 do
    if isundefined(slot_current[i+1]) then
      undefine slot_current[i];
    else
      slot_current[i] := slot_current[i+1];
    endif;
  endfor;
  undefine slot_current[STORE_ROWS-1];
end;

procedure close_row();
begin
  head_seq := add_seq(head_seq, 1);
  fill := 0;
  if !in_txn then
    commit_seq := head_seq;
  endif;
end;

procedure put_unit();
begin
  if fill = ROW_UNITS - 1 then
    close_row();
  else
    fill := fill + 1;
  endif;
end;

ruleset records_in: 0..1; begin_in: boolean; commit_in: boolean; abort_in: boolean; credit_return: boolean do
  rule "core cycle"
    credit_return -> fabric_holds > 0
  ==>
  var
    entering: stage_t;
    bundle: stage_t;
    take: boolean;
    read: boolean;
    counts_before: boolean;
    counts_due: boolean;
    added: boolean;
    idle_marker: boolean;
    head_before: seq_t;
    written_next: seq_t;
    known_units: units_t;
    idle_next: boolean;
    buffer_limit: units_t;
    store_limit: units_t;
  begin
    --------------------------------------------------------------
    -- C1 acceptance and C2 admission

    entering := empty_stage();
    if records_in = 1 then
      entering.in_txn := control_in_txn;
      if admit_ok then
        entering.records := 1;
      else
        entering.refused := true;
      endif;
    endif;
    if control_in_txn then
      entering.abort_event := abort_in;
      entering.commit_event := commit_in & !abort_in;
      entering.begin_event := begin_in & (abort_in | commit_in);
    else
      entering.begin_event := begin_in;
    endif;
    if entering.commit_event | entering.abort_event then
      control_in_txn := false;
    endif;
    if entering.begin_event then
      control_in_txn := true;
    endif;

    --------------------------------------------------------------
    -- store: write slot, read slot

    take := write_slot & past(head_seq, tail_seq);
    if take then
      if tail_seq != written_seq then
        error "row offered out of sequence";
      endif;
      if distance(read_seq, written_seq) >= STORE_ROWS then
        error "store written over an unread row";
      endif;
      slot_current[written_seq % STORE_ROWS] := true;
    endif;

    read := !write_slot
          & distance(read_seq, commit_seq) > 0
          & distance(read_seq, written_seq) > 0
          & credits >= 2;
    if read then
      if isundefined(slot_current[read_seq % STORE_ROWS]) then
        error "row read before it was written";
      endif;
      if !slot_current[read_seq % STORE_ROWS] then
        error "row read holds aborted data";
      endif;
      if !past(commit_seq, read_seq) then
        error "row read before commit";
      endif;
    endif;

    written_next := add_seq(written_seq, take ? 1 : 0);
    if rollback then
      if past(written_next, rollback_seq) then
        written_next := rollback_seq;
      endif;
      for i: 0..STORE_ROWS-1 do
        if distance(read_seq, (read_seq + i) % SEQ_COUNT) >= distance(read_seq, written_next) then
          undefine slot_current[(read_seq + i) % STORE_ROWS];
        endif;
      endfor;
    endif;

    --------------------------------------------------------------
    -- trace output and fabric

    if beat0 | beat1 then
      if fabric_granted = 0 then
        error "beat sent without a credit";
      endif;
      fabric_granted := fabric_granted - 1;
      fabric_holds := fabric_holds + 1;
    endif;
    if credit_return then
      fabric_holds := fabric_holds - 1;
      fabric_granted := fabric_granted + 1;
    endif;
    if beat0 & beat1 then
      error "two beats in one cycle";
    endif;
    beat1 := beat0;
    beat0 := read_data_valid;
    read_data_valid := read;

    if credits + (credit_in ? 1 : 0) - (read ? 2 : 0) > GRANT then
      error "credit count past the grant";
    endif;
    credits := credits + (credit_in ? 1 : 0) - (read ? 2 : 0);
    credit_in := credit_return;

    --------------------------------------------------------------
    -- C6: bundle into the row buffer, then its events

    bundle := stage[6];
    counts_before := marker_pending;
    added := false;
    head_before := head_seq;
    rollback := false;
    undefine rollback_seq;
    if take then
      tail_seq := add_seq(tail_seq, 1);
    endif;

    if bundle.marker then
      put_unit();
    endif;
    if bundle.records > 0 then
      put_unit();
    endif;
    if bundle.refused then
      if bundle.in_txn then
        held_refused := true;
      else
        added := true;
      endif;
    endif;

    if bundle.commit_event then
      if !in_txn then
        error "commit reached the packer outside a transaction";
      endif;
      added := added | held_refused;
      held_refused := false;
      in_txn := false;
      commit_seq := head_seq;
      undefine spec_seq;
    endif;

    if bundle.abort_event then
      if !in_txn then
        error "abort reached the packer outside a transaction";
      endif;
      if past(commit_seq, spec_seq) then
        error "abort would drop a committed row";
      endif;
      added := true;
      held_refused := false;
      in_txn := false;

      -- rows of the transaction already in the SRAMs are stale from now on
      for i: 0..STORE_ROWS-1 do
        if distance(read_seq, (read_seq + i) % SEQ_COUNT) >= distance(read_seq, spec_seq)
           & distance(read_seq, (read_seq + i) % SEQ_COUNT) < distance(read_seq, written_next) then
          slot_current[(read_seq + i) % STORE_ROWS] := false;
        endif;
      endfor;

      head_seq := spec_seq;
      fill := 0;
      commit_seq := spec_seq;
      if past(tail_seq, spec_seq) then
        tail_seq := spec_seq;
      endif;
      rollback := true;
      rollback_seq := spec_seq;
      undefine spec_seq;
    endif;

    if bundle.begin_event then
      if in_txn then
        error "begin reached the packer inside a transaction";
      endif;
      if fill > 0 then
        close_row();
      endif;
      in_txn := true;
      spec_seq := head_seq;
    endif;

    -- Idle close, which takes the counts ahead of the C5 marker choice. An abort
    -- restarts the count, because a row closed at the abort edge would reach the
    -- store in the same cycle as the rollback and be undone by it.
    idle_marker := false;
    counts_due := counts_before | added;
    if bundle.records > 0 | bundle.marker | bundle.abort_event | head_seq != head_before then
      idle_count := 0;
    else
      if idle_count < IDLE then
        idle_count := idle_count + 1;
      endif;
      -- an idle marker writes only with admit_ok high, so it never takes room
      -- promised to admitted records; otherwise it stays pending
      if idle_count = IDLE & !in_txn & (fill > 0 | counts_due & admit_ok) then
        if counts_due & admit_ok then
          idle_marker := true;
          put_unit();
        endif;
        if fill > 0 then
          close_row();
        endif;
        idle_count := 0;
      endif;
    endif;

    if distance(tail_seq, head_seq) * ROW_UNITS + fill > BUFFER_ROWS * ROW_UNITS then
      error "row buffer overflow";
    endif;
    if distance(read_seq, head_seq) * ROW_UNITS + fill > STORE_ROWS * ROW_UNITS then
      error "store overflow";
    endif;

    --------------------------------------------------------------
    -- C5 marker choice and the stage shift

    stage[6] := stage[5];
    -- a marker taken at this edge also carries the counts that the C6 bundle adds
    stage[6].marker := stage[5].records > 0 & !stage[5].in_txn & counts_due & !idle_marker;
    marker_pending := counts_due & !stage[6].marker & !idle_marker;
    stage[5] := entering;

    --------------------------------------------------------------
    -- store registers

    if read then
      undefine slot_current[read_seq % STORE_ROWS];
      read_seq := add_seq(read_seq, 1);
    endif;
    written_seq := written_next;
    write_slot := !write_slot;

    --------------------------------------------------------------
    -- admission for the record now in C1

    -- Rounding rule: a row closed early ends at a multiple of ROW_UNITS, so
    -- each place where a close can fall rounds the limit down instead of
    -- reserving a full pad. Limits are worked back from the cycle in C1.
    idle_next := stage[6].records = 0 & !stage[6].begin_event & !stage[6].abort_event
                 & idle_count + 1 >= IDLE & !(in_txn & !stage[6].commit_event);
    known_units := (stage[6].marker ? 1 : 0) + stage[6].records
                   + (idle_next & (marker_pending | stage[6].refused | stage[6].commit_event) ? 1 : 0);
    buffer_limit := BUFFER_ROWS * ROW_UNITS - MAX_BUNDLE;
    store_limit := STORE_ROWS * ROW_UNITS - MAX_BUNDLE;
    if stage[5].begin_event then
      buffer_limit := buffer_limit - buffer_limit % ROW_UNITS;
      store_limit := store_limit - store_limit % ROW_UNITS;
    endif;
    buffer_limit := buffer_limit - MAX_BUNDLE;
    store_limit := store_limit - MAX_BUNDLE;
    if stage[6].begin_event | idle_next then
      buffer_limit := buffer_limit - buffer_limit % ROW_UNITS;
      store_limit := store_limit - store_limit % ROW_UNITS;
    endif;
    admit_ok := distance(tail_seq, head_seq) * ROW_UNITS + fill + known_units <= buffer_limit
              & distance(read_seq, head_seq) * ROW_UNITS + fill + known_units <= store_limit;

    if read then
      rebase();
    endif;
  endrule;
endruleset;

invariant "read limit within the committed and written rows"
  distance(read_seq, commit_seq) <= distance(read_seq, head_seq)
  & distance(read_seq, tail_seq) <= distance(read_seq, head_seq);

invariant "every credit is in exactly one place"
  fabric_holds + fabric_granted = GRANT
  & fabric_granted = credits + (credit_in ? 1 : 0) + (read_data_valid ? 2 : 0)
                     + (beat0 ? 2 : 0) + (beat1 ? 1 : 0);

-- Writes never stall and every credit comes back, so with this one no state
-- is left from which committed rows cannot drain or records cannot enter.
invariant "an empty store admits"
  (head_seq = read_seq & fill = 0 & stage[5].records = 0 & !stage[5].begin_event) -> admit_ok;

startstate
begin
  control_in_txn := false;
  admit_ok := true;
  for k: 5..6 do
    stage[k] := empty_stage();
  endfor;

  in_txn := false;
  head_seq := 0;
  tail_seq := 0;
  fill := 0;
  undefine spec_seq;
  commit_seq := 0;
  marker_pending := false;
  held_refused := false;
  idle_count := 0;
  rollback := false;
  undefine rollback_seq;

  write_slot := true;
  written_seq := 0;
  read_seq := 0;
  undefine slot_current;
  credit_in := false;
  credits := 0;
  read_data_valid := false;
  beat0 := false;
  beat1 := false;

  fabric_holds := GRANT;
  fabric_granted := 0;
end;
