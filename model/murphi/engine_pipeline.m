const
  FLOWS: 2;
  RANGES: 7;
  STORED_MAX: 4;
  SLOTS: 4;
  FIFO_DEPTH: 4;

type
  flow_t: 0..FLOWS-1;
  kind_t: enum { APPEND, JUMP };
  stored_t: 0..STORED_MAX;
  hash_t: 0..7;
  count_t: 0..RANGES;
  slot_count_t: 0..SLOTS;
  fifo_count_t: 0..FIFO_DEPTH;

  flow_state_t: record
    stored: stored_t;
    hash: hash_t;
  end;

  range_t: record
    flow: flow_t;
    kind: kind_t;
  end;

  event_t: record
    flow: flow_t;
    hash: hash_t;
  end;

var
  -- drain register and take
  sent: count_t;
  drain_valid: boolean;
  drain: range_t;
  drain_take: boolean;

  -- pending buffer, oldest first, counted from the head pointer
  pending: array [0..SLOTS-1] of range_t;
  occupancy: slot_count_t;
  issued: slot_count_t;

  -- read and merge stages
  stage1_valid: boolean;
  stage1_range: range_t;
  stage1_read: flow_state_t;
  stage2_valid: boolean;
  stage2_range: range_t;
  read_state: flow_state_t;
  forward_newest: boolean;
  forward_older: boolean;
  result1_valid: boolean;
  result1_flow: flow_t;
  result1: flow_state_t;
  result2: flow_state_t;
  memory: array [flow_t] of flow_state_t;

  -- burst FIFO
  fifo: array [0..FIFO_DEPTH-1] of event_t;
  fifo_count: fifo_count_t;
  fifo_free: fifo_count_t;
  stat_edge: boolean;

  -- reference
  reference: array [flow_t] of flow_state_t;
  expected: array [0..RANGES-1] of event_t;
  expected_count: count_t;

-- a jump over a stored range declares one gap per pass and is replayed
procedure apply_step(var state: flow_state_t; kind: kind_t; flow: flow_t;
                     var consumed: boolean; var has_event: boolean; var event: event_t);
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

procedure apply_reference(range: range_t);
var
  consumed: boolean;
  has_event: boolean;
  event: event_t;
begin
  consumed := false;
  while !consumed do
    apply_step(reference[range.flow], range.kind, range.flow, consumed, has_event, event);
    if has_event then
      assert expected_count < RANGES "expected list too small";
      expected[expected_count] := event;
      expected_count := expected_count + 1;
    endif;
  endwhile;
end;

function finished(): boolean;
begin
  return sent = RANGES & !drain_valid & occupancy = 0 & fifo_count = 0;
end;

-- a statistics edge falls on every other bank edge, and the drain register
-- loads only at a bank edge where it is empty or taken
ruleset pop: boolean; load: boolean; flow: flow_t; kind: kind_t do
  rule "bank edge"
    !finished()
    & (pop -> stat_edge & fifo_count > 0)
    & (load -> sent < RANGES & (!drain_valid | drain_take))
    & (!load -> flow = 0 & kind = APPEND)
  ==>
  var
    take: boolean;
    waiting: boolean;
    in_flight: 0..2;
    credit: boolean;
    issue: boolean;
    issue_range: range_t;
    input: flow_state_t;
    result: flow_state_t;
    consumed: boolean;
    push: boolean;
    event: event_t;
    replay: boolean;
    advance: boolean;
    merged: boolean;
    written_flow: flow_t;
    next_newest: boolean;
    next_older: boolean;
  begin
    -- take and issue
    take := drain_take & drain_valid;
    waiting := issued != occupancy;
    undefine issue_range;
    if waiting then
      issue_range := pending[issued];
    elsif take then
      issue_range := drain;
    endif;
    in_flight := (stage1_valid ? 1 : 0) + (stage2_valid ? 1 : 0);
    credit := fifo_free > in_flight;
    issue := (waiting | take) & credit;

    -- merge, newest result first
    push := false;
    replay := false;
    merged := stage2_valid;
    if merged then
      written_flow := stage2_range.flow;
      if forward_newest then
        input := result1;
      elsif forward_older then
        input := result2;
      else
        input := read_state;
      endif;
      result := input;
      apply_step(result, stage2_range.kind, stage2_range.flow, consumed, push, event);
      replay := !consumed;
    endif;
    advance := merged & !replay;

    -- burst FIFO
    -- the free count takes the read pointer from before this edge, so a pop
    -- here shows one bank cycle later
    if push then
      assert fifo_count < FIFO_DEPTH "burst FIFO overflow";
    endif;
    fifo_free := FIFO_DEPTH - fifo_count - (push ? 1 : 0);
    if pop then
      assert expected_count > 0 "event that the reference never declared";
      assert fifo[0].flow = expected[0].flow & fifo[0].hash = expected[0].hash "event out of order or wrong";
      for slot: 0..FIFO_DEPTH-2 do
        fifo[slot] := fifo[slot + 1];
      endfor;
      undefine fifo[FIFO_DEPTH-1];
      fifo_count := fifo_count - 1;
      for slot: 0..RANGES-2 do
        expected[slot] := expected[slot + 1];
      endfor;
      undefine expected[RANGES-1];
      expected_count := expected_count - 1;
    endif;
    if push then
      fifo[fifo_count] := event;
      fifo_count := fifo_count + 1;
    endif;

    -- pending buffer
    drain_take := occupancy + (take ? 1 : 0) <= SLOTS - 1;
    if take then
      assert occupancy < SLOTS "pending buffer overflow";
      pending[occupancy] := drain;
      occupancy := occupancy + 1;
      apply_reference(drain);
    endif;
    if replay then
      issued := 0;
    else
      issued := issued + (issue ? 1 : 0);
    endif;
    if advance then
      assert issued > 0 "retired range was never issued";
      for slot: 0..SLOTS-2 do
        pending[slot] := pending[slot + 1];
      endfor;
      undefine pending[SLOTS-1];
      occupancy := occupancy - 1;
      issued := issued - 1;
    endif;

    -- capture
    -- the read data misses the writes at the read edge and the one after, so
    -- the two newest results are compared by flow
    if stage1_valid & !replay then
      next_newest := stage2_valid & stage2_range.flow = stage1_range.flow;
      next_older := result1_valid & result1_flow = stage1_range.flow;
      if !next_newest & next_older then
        result2 := result1;
      else
        undefine result2;
      endif;
      stage2_range := stage1_range;
      read_state := stage1_read;
      forward_newest := next_newest;
      forward_older := next_older;
      if next_newest then
        undefine forward_older;
      endif;
      if next_newest | next_older then
        undefine read_state;
      endif;
    else
      undefine result2;
      undefine stage2_range;
      undefine read_state;
      undefine forward_newest;
      undefine forward_older;
    endif;
    stage2_valid := stage1_valid & !replay;

    -- read
    stage1_valid := issue & !replay;
    if stage1_valid then
      stage1_range := issue_range;
      stage1_read := memory[issue_range.flow];
    else
      undefine stage1_range;
      undefine stage1_read;
    endif;

    -- write, missed by the read at this edge
    result1_valid := merged;
    if merged then
      result1_flow := written_flow;
      result1 := result;
      memory[written_flow] := result;
    else
      undefine result1_flow;
      undefine result1;
    endif;

    -- drop a result that no later merge can use, to keep the state space small
    if !stage1_valid & !(stage2_valid & forward_newest) then
      result1_valid := false;
      undefine result1_flow;
      undefine result1;
    endif;

    -- drain register
    if load then
      drain_valid := true;
      drain.flow := flow;
      drain.kind := kind;
      sent := sent + 1;
    elsif take then
      drain_valid := false;
      undefine drain;
    endif;

    stat_edge := !stat_edge;
  end;
endruleset;

rule "all ranges done"
  finished()
==>
begin
  for flow: flow_t do
    assert memory[flow].stored = reference[flow].stored & memory[flow].hash = reference[flow].hash "final flow state differs";
  endfor;
  assert expected_count = 0 "declared event never sent";
end;

liveness "every range finishes"
  finished();

ruleset phase: boolean do
  startstate
  begin
    sent := 0;
    drain_valid := false;
    drain_take := true;
    occupancy := 0;
    issued := 0;
    stage1_valid := false;
    stage2_valid := false;
    result1_valid := false;
    for flow: flow_t do
      memory[flow].stored := 0;
      memory[flow].hash := 0;
      reference[flow].stored := 0;
      reference[flow].hash := 0;
    endfor;
    fifo_count := 0;
    fifo_free := FIFO_DEPTH;
    stat_edge := phase;
    expected_count := 0;
  end;
endruleset;
