-- one bank's range engine, bank edge by bank edge: read at e, merge, write at
-- e+2, forwarding from the two newest results, replay with cancel, burst FIFO credit

const
  FLOWS: 2;
  RANGES: 5;
  STORED_MAX: 4;
  EVENTS_MAX: 25;
  FIFO_DEPTH: 4;
  HOLD_DEPTH: 3;
  CREDIT_RULE: true;

type
  flow_t: 0..FLOWS-1;
  kind_t: enum { APPEND, JUMP };
  stored_t: 0..STORED_MAX;
  hash_t: 0..7;
  count_t: 0..RANGES;
  event_count_t: 0..EVENTS_MAX;

  flow_state_t: record
    stored: stored_t;
    hash: hash_t;
  end;

  range_t: record
    valid: boolean;
    flow: flow_t;
    kind: kind_t;
  end;

  stage_t: record
    valid: boolean;
    flow: flow_t;
    kind: kind_t;
    read: flow_state_t;
  end;

  result_t: record
    valid: boolean;
    flow: flow_t;
    state: flow_state_t;
  end;

  event_t: record
    flow: flow_t;
    hash: hash_t;
  end;

var
  sent: count_t;
  drain: range_t;
  take: boolean;
  read_stage: stage_t;
  merge_stage: stage_t;
  newest: result_t;
  older: result_t;
  hold: array [0..HOLD_DEPTH-1] of range_t;
  memory: array [flow_t] of flow_state_t;
  reference: array [flow_t] of flow_state_t;
  fifo: array [0..FIFO_DEPTH-1] of event_t;
  fifo_count: 0..FIFO_DEPTH;
  expected: array [0..EVENTS_MAX-1] of event_t;
  expected_count: event_count_t;

-- the update, one step; returns whether the range is consumed
procedure apply_step(var state: flow_state_t; kind: kind_t; var consumed: boolean;
                     var has_event: boolean; var event: event_t; flow: flow_t);
begin
  has_event := false;
  consumed := true;
  if kind = APPEND then
    if state.stored < STORED_MAX then
      state.stored := state.stored + 1;
    endif;
    state.hash := (state.hash * 2 + 1) % 8;
  else
    has_event := true;
    event.flow := flow;
    event.hash := state.hash;
    if state.stored > 0 then
      state.stored := state.stored - 1;
      state.hash := (state.hash * 2) % 8;
      consumed := false;
    else
      state.hash := (state.hash * 2 + 1) % 8;
    endif;
  endif;
end;

-- the reference applies a range whole, replays included, when the engine takes it
procedure apply_reference(flow: flow_t; kind: kind_t);
var
  consumed: boolean;
  has_event: boolean;
  event: event_t;
begin
  consumed := false;
  while !consumed do
    apply_step(reference[flow], kind, consumed, has_event, event, flow);
    if has_event then
      assert expected_count < EVENTS_MAX "expected list too small";
      expected[expected_count] := event;
      expected_count := expected_count + 1;
    endif;
  endwhile;
end;

function in_flight(): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if read_stage.valid then
    count := count + 1;
  endif;
  if merge_stage.valid then
    count := count + 1;
  endif;
  return count;
end;

function hold_used(): 0..HOLD_DEPTH;
var
  count: 0..HOLD_DEPTH;
begin
  count := 0;
  for slot: 0..HOLD_DEPTH-1 do
    if hold[slot].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

ruleset flow: flow_t; kind: kind_t do
  rule "a range reaches the drain register"
    !drain.valid & sent < RANGES
  ==>
  begin
    drain.valid := true;
    drain.flow := flow;
    drain.kind := kind;
    sent := sent + 1;
  end;
endruleset;

rule "statistics unit pops an event"
  fifo_count > 0
==>
begin
  assert expected_count > 0 "event that the reference never declared";
  assert fifo[0].flow = expected[0].flow & fifo[0].hash = expected[0].hash "event out of order or wrong";
  for slot: 0..FIFO_DEPTH-2 do
    fifo[slot] := fifo[slot + 1];
  endfor;
  fifo_count := fifo_count - 1;
  for slot: 0..EVENTS_MAX-2 do
    expected[slot] := expected[slot + 1];
  endfor;
  expected_count := expected_count - 1;
end;

rule "bank edge"
  read_stage.valid | merge_stage.valid | drain.valid | hold_used() > 0 | newest.valid | older.valid
==>
var
  input: flow_state_t;
  result: flow_state_t;
  consumed: boolean;
  has_event: boolean;
  event: event_t;
  replay: range_t;
  taken: range_t;
  issue: range_t;
  next_read: stage_t;
  next_merge: stage_t;
  written: result_t;
begin
  replay.valid := false;
  written.valid := false;

  -- merge with forwarding, newest first
  if merge_stage.valid then
    input := merge_stage.read;
    if older.valid & older.flow = merge_stage.flow then
      input := older.state;
    endif;
    if newest.valid & newest.flow = merge_stage.flow then
      input := newest.state;
    endif;
    result := input;
    apply_step(result, merge_stage.kind, consumed, has_event, event, merge_stage.flow);
    if has_event then
      assert fifo_count < FIFO_DEPTH "burst FIFO overflow";
      fifo[fifo_count] := event;
      fifo_count := fifo_count + 1;
    endif;
    written.valid := true;
    written.flow := merge_stage.flow;
    written.state := result;
    if !consumed then
      replay.valid := true;
      replay.flow := merge_stage.flow;
      replay.kind := merge_stage.kind;
    endif;
  endif;

  -- take decided at the previous edge
  taken.valid := false;
  if take & drain.valid then
    taken := drain;
    drain.valid := false;
    apply_reference(taken.flow, taken.kind);
  endif;

  -- read stage advances, or is cancelled behind a replay
  next_merge.valid := false;
  if replay.valid then
    if read_stage.valid then
      assert hold[HOLD_DEPTH-1].valid = false "hold buffer overflow";
      for slot := HOLD_DEPTH-1 to 1 by -1 do
        hold[slot] := hold[slot - 1];
      endfor;
      hold[0].valid := true;
      hold[0].flow := read_stage.flow;
      hold[0].kind := read_stage.kind;
    endif;
  else
    next_merge := read_stage;
  endif;

  -- a replay waits for credit like any other range, since each pass can push an event
  if replay.valid & CREDIT_RULE & FIFO_DEPTH - fifo_count < 1 then
    assert hold[HOLD_DEPTH-1].valid = false "hold buffer overflow";
    for slot := HOLD_DEPTH-1 to 1 by -1 do
      hold[slot] := hold[slot - 1];
    endfor;
    hold[0] := replay;
    replay.valid := false;
  endif;

  -- issue: replay, then the hold buffer, then the range just taken
  issue.valid := false;
  if replay.valid then
    issue := replay;
  elsif hold[0].valid & (!CREDIT_RULE | FIFO_DEPTH - fifo_count >= 1 + (next_merge.valid ? 1 : 0)) then
    issue := hold[0];
    for slot: 0..HOLD_DEPTH-2 do
      hold[slot] := hold[slot + 1];
    endfor;
    hold[HOLD_DEPTH-1].valid := false;
  endif;
  if taken.valid then
    if !issue.valid & hold[0].valid = false & (!CREDIT_RULE | FIFO_DEPTH - fifo_count >= 1 + (next_merge.valid ? 1 : 0)) then
      issue := taken;
    else
      assert hold[HOLD_DEPTH-1].valid = false "hold buffer overflow";
      for slot: 0..HOLD_DEPTH-1 do
        if !taken.valid then
        elsif !hold[slot].valid then
          hold[slot] := taken;
          taken.valid := false;
        endif;
      endfor;
    endif;
  endif;

  -- the macro read at this edge misses this edge's write
  next_read.valid := issue.valid;
  if issue.valid then
    next_read.flow := issue.flow;
    next_read.kind := issue.kind;
    next_read.read := memory[issue.flow];
  endif;
  if written.valid then
    memory[written.flow] := written.state;
  endif;

  older := newest;
  newest := written;
  merge_stage := next_merge;
  read_stage := next_read;

  -- next edge's take: the hold buffer is empty and the FIFO has room for every range in flight and one more
  take := hold_used() = 0 & (!CREDIT_RULE | FIFO_DEPTH - fifo_count >= in_flight() + 1);
end;

rule "all ranges done"
  sent = RANGES & !drain.valid & !read_stage.valid & !merge_stage.valid & hold_used() = 0 & fifo_count = 0
==>
begin
  for flow: flow_t do
    assert memory[flow].stored = reference[flow].stored & memory[flow].hash = reference[flow].hash "final flow state differs";
  endfor;
  assert expected_count = 0 "declared event never sent";
end;

startstate
begin
  sent := 0;
  drain.valid := false;
  drain.flow := 0;
  drain.kind := APPEND;
  take := true;
  read_stage.valid := false;
  merge_stage.valid := false;
  newest.valid := false;
  older.valid := false;
  for slot: 0..HOLD_DEPTH-1 do
    hold[slot].valid := false;
  endfor;
  for flow: flow_t do
    memory[flow].stored := 0;
    memory[flow].hash := 0;
    reference[flow].stored := 0;
    reference[flow].hash := 0;
  endfor;
  fifo_count := 0;
  expected_count := 0;
end;
