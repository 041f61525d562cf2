const
  spine_depth: 2;
  queue_depth: 2;
  collector_credits: 1;
  hold_cycles: spine_depth + 2;
  version_lag: 1;
  slice_write_cycles: 4;
  write_cycles: spine_depth + slice_write_cycles;
  settle_cycles: spine_depth + 2;
  count_limit: queue_depth + 2 + collector_credits;

  -- design rules, each cleared in turn by make to show what it prevents
  drain_waits_for_dispatch: true;
  flip_waits_for_valid: true;
  commit_waits_for_writes: true;
  hold_restarts_on_events: true;

type
  Version: 0..1;
  -- a pipeline cell holds nothing (0) or a walk of version v (v + 1)
  Cell: 0..2;
  Stage: 0..spine_depth-1;
  Count: 0..count_limit;
  Valid: array [Version] of boolean;
  UpdateState: enum { UpdateIdle, CommitWaiting, CommitSettling };
  Request: enum { NoRequest, Write, CommitValid, CommitInvalid };

var
  -- update
  version: Version;
  table_valid: Valid;
  update_state: UpdateState;
  commit_valid: boolean;
  write_timer: 0..write_cycles;
  settle_timer: 0..settle_cycles;
  drain_pending: boolean;

  -- dispatch
  dispatch_version: Version;
  counts: array [Version] of Count;
  key_credits: 0..queue_depth;
  miss: Cell;

  -- spine toward the slice
  key_stage: array [Stage] of Cell;
  valid_stage: array [Stage] of Valid;
  write_stage: array [Stage] of boolean;
  result_credit_stage: array [Stage] of boolean;

  -- slice, on the gated clock
  queue: array [0..queue_depth-1] of Cell;
  queue_used: 0..queue_depth;
  walk: Cell;
  result: Cell;
  result_credits: 0..collector_credits;
  key_credit_out: boolean;
  result_out: Cell;
  busy_out: boolean;
  write_delay: 0..slice_write_cycles;
  slice_valid_next: Valid;
  slice_valid: Valid;

  -- spine from the slice
  result_stage: array [Stage] of Cell;
  key_credit_stage: array [Stage] of boolean;
  busy_stage: array [Stage] of boolean;

  -- collect
  collected: Cell;

  -- slice clock gate
  gate_open: boolean;
  hold: 0..hold_cycles;

function version_of(c: Cell): Version;
begin
  assert c != 0 "version of an empty cell";
  return c - 1;
end;

function cell_of(v: Version): Cell;
begin
  return v + 1;
end;

-- walks of version v that are in flight or whose results have not reached collect
function walks_of(v: Version; through_results: boolean): 0..8;
var total: 0..8;
begin
  total := 0;
  for i: Stage do
    if key_stage[i] = cell_of(v) then total := total + 1; end;
    if through_results & result_stage[i] = cell_of(v) then total := total + 1; end;
  end;
  for i: 0..queue_depth-1 do
    if i < queue_used & queue[i] = cell_of(v) then total := total + 1; end;
  end;
  if walk = cell_of(v) then total := total + 1; end;
  if result = cell_of(v) then total := total + 1; end;
  if through_results & result_out = cell_of(v) then total := total + 1; end;
  return total;
end;

function slice_busy(): boolean;
begin
  return queue_used > 0 | walk != 0 | result != 0 | write_delay > 0
    | key_credit_out | result_out != 0;
end;

startstate "reset"
begin
  version := 0;
  table_valid[0] := false;
  table_valid[1] := false;
  update_state := UpdateIdle;
  undefine commit_valid;
  write_timer := 0;
  settle_timer := 0;
  drain_pending := false;

  dispatch_version := 0;
  counts[0] := 0;
  counts[1] := 0;
  key_credits := queue_depth;
  miss := 0;

  for i: Stage do
    key_stage[i] := 0;
    valid_stage[i] := table_valid;
    write_stage[i] := false;
    result_credit_stage[i] := false;
    result_stage[i] := 0;
    key_credit_stage[i] := false;
    busy_stage[i] := false;
  end;

  for i: 0..queue_depth-1 do
    queue[i] := 0;
  end;
  queue_used := 0;
  walk := 0;
  result := 0;
  result_credits := collector_credits;
  key_credit_out := false;
  result_out := 0;
  busy_out := false;
  write_delay := 0;
  slice_valid_next := table_valid;
  slice_valid := table_valid;

  collected := 0;
  gate_open := false;
  hold := 0;
end;

ruleset key_offered: boolean; walk_ends: boolean; ready: boolean; request: Request do
  rule "clock"
    update_state = UpdateIdle | request = NoRequest
  ==>
  var
    stamp: Version;
    current: Version;
    current_valid: Valid;
    write_request: boolean;
    writes_done: boolean;
    new: Version;
    increments: array [Version] of 0..1;
    decrements: array [Version] of 0..1;
    slice_key: Cell;
    lookahead: boolean;
    freed: boolean;
    next_queue: array [0..queue_depth-1] of Cell;
    next_used: 0..queue_depth;
    next_walk: Cell;
    next_result: Cell;
    next_credits: 0..collector_credits;
    next_key_credit: boolean;
    next_result_out: Cell;
    next_write: 0..slice_write_cycles;
    entering: Cell;
    next_collected: Cell;
    next_miss: Cell;
    credit_back: boolean;
    drained_now: boolean;
    credits: 0..queue_depth+1;
    sampled_result: Cell;
    sampled_credit: boolean;
    sampled_busy: boolean;
  begin
    increments[0] := 0;
    increments[1] := 0;
    decrements[0] := 0;
    decrements[1] := 0;

    -- dispatch stamps with its own copy of the version
    if version_lag = 0 then
      stamp := version;
    else
      stamp := dispatch_version;
    end;
    entering := 0;
    next_miss := miss;
    if key_offered then
      if table_valid[stamp] then
        if key_credits > 0 then
          entering := cell_of(stamp);
          increments[stamp] := 1;
        end;
      elsif miss = 0 then
        next_miss := cell_of(stamp);
      end;
    end;

    -- gate, so that the slice registers below hold while it is closed
    slice_key := key_stage[spine_depth-1];
    if !gate_open then
      assert slice_key = 0 & !write_stage[spine_depth-1] & !result_credit_stage[spine_depth-1]
        "an event reached a slice whose clock is stopped";
      assert valid_stage[spine_depth-1] = slice_valid_next & slice_valid_next = slice_valid
        "table-valid bits changed at a slice whose clock is stopped";
      assert !slice_busy() "the clock of a busy slice is stopped";
    end;

    next_queue := queue;
    next_used := queue_used;
    next_walk := walk;
    next_result := result;
    next_credits := result_credits;
    next_key_credit := key_credit_out;
    next_result_out := result_out;
    next_write := write_delay;
    if gate_open then
      -- result toward collect, sent only against a credit
      next_result_out := 0;
      if result != 0 & result_credits > 0 then
        next_result_out := result;
        next_result := 0;
        next_credits := next_credits - 1;
      end;
      if result_credit_stage[spine_depth-1] then
        next_credits := next_credits + 1;
      end;

      -- walk slot, which waits while the result queue is full
      if walk != 0 & walk_ends & next_result = 0 then
        next_result := walk;
        next_walk := 0;
      end;

      -- slice_in and its credit
      freed := false;
      if walk = 0 & queue_used > 0 then
        assert slice_valid[version_of(queue[0])] = table_valid[version_of(queue[0])]
          "key loaded while the slice holds an old table-valid bit";
        next_walk := queue[0];
        for i: 0..queue_depth-1 do
          if i + 1 < queue_depth then
            next_queue[i] := queue[i+1];
          else
            next_queue[i] := 0;
          end;
        end;
        next_used := queue_used - 1;
        freed := true;
      end;
      if slice_key != 0 then
        assert next_used < queue_depth "slice_in overflow";
        next_queue[next_used] := slice_key;
        next_used := next_used + 1;
      end;
      next_key_credit := freed;

      -- table writes, performed within slice_write_cycles
      if write_stage[spine_depth-1] then
        next_write := slice_write_cycles;
      elsif write_delay > 0 then
        next_write := write_delay - 1;
      end;
    end;

    -- collect takes results at once and counts them off by version
    next_collected := collected;
    credit_back := false;
    if ready then
      if collected != 0 then
        next_collected := 0;
        credit_back := true;
      elsif miss != 0 then
        next_miss := 0;
        if key_offered & !table_valid[stamp] then
          next_miss := cell_of(stamp);
        end;
      end;
    end;
    if result_stage[spine_depth-1] != 0 then
      assert next_collected = 0 "collector overflow";
      next_collected := result_stage[spine_depth-1];
      decrements[version_of(result_stage[spine_depth-1])] := 1;
    end;

    -- walk counts
    for v: Version do
      assert counts[v] + increments[v] >= decrements[v] "walk count underflow";
      assert counts[v] + increments[v] - decrements[v] <= count_limit "walk count overflow";
    end;

    -- drained once no walk of the retired version can still be stamped or counted
    drained_now := drain_pending & counts[1 - version] = 0
      & (!drain_waits_for_dispatch | version_lag = 0 | dispatch_version = version);
    if drained_now then
      assert walks_of(1 - version, false) = 0 & !(entering != 0 & stamp != version)
        "drained reported while a walk of the retired version is in flight";
    end;

    -- update: writes, commit wait, valid bits, then the version flip
    current := version;
    current_valid := table_valid;
    writes_done := write_timer = 0;
    new := 1 - version;
    if update_state = UpdateIdle & request = Write then
      write_timer := write_cycles;
    elsif write_timer > 0 then
      write_timer := write_timer - 1;
    end;
    write_request := update_state = UpdateIdle & request = Write;
    if drained_now then
      drain_pending := false;
    end;
    switch update_state
    case UpdateIdle:
      if request = CommitValid | request = CommitInvalid then
        update_state := CommitWaiting;
        commit_valid := request = CommitValid;
      end;
    case CommitWaiting:
      if (writes_done | !commit_waits_for_writes) & counts[new] = 0 & !drain_pending then
        table_valid[new] := commit_valid;
        undefine commit_valid;
        if flip_waits_for_valid then
          update_state := CommitSettling;
          settle_timer := settle_cycles;
        else
          assert write_delay = 0 & forall i: Stage do !write_stage[i] end
            "commit flipped before an earlier write was performed";
          update_state := UpdateIdle;
          version := new;
          drain_pending := true;
        end;
      end;
    case CommitSettling:
      if settle_timer > 1 then
        settle_timer := settle_timer - 1;
      else
        assert walks_of(new, true) = 0 "commit flipped with walks of its version in flight";
        assert write_delay = 0 & forall i: Stage do !write_stage[i] end
          "commit flipped before an earlier write was performed";
        settle_timer := 0;
        update_state := UpdateIdle;
        version := new;
        drain_pending := true;
      end;
    end;

    -- registers of the slice clock domain
    sampled_result := result_out;
    sampled_credit := key_credit_out;
    sampled_busy := busy_out;
    if gate_open then
      queue := next_queue;
      queue_used := next_used;
      walk := next_walk;
      result := next_result;
      result_credits := next_credits;
      key_credit_out := next_key_credit;
      result_out := next_result_out;
      write_delay := next_write;
      slice_valid := slice_valid_next;
      slice_valid_next := valid_stage[spine_depth-1];
      busy_out := slice_busy();
    end;

    -- gate enable, from the stage before the slice
    lookahead := key_stage[0] != 0 | write_stage[0] | result_credit_stage[0]
      | valid_stage[0] != valid_stage[spine_depth-1];
    if busy_stage[spine_depth-1] | hold_restarts_on_events & lookahead then
      hold := hold_cycles;
    elsif hold > 0 then
      hold := hold - 1;
    end;
    gate_open := lookahead | busy_stage[spine_depth-1] | hold > 0;

    -- spine registers, on the core clock, sampling the slice outputs every cycle
    for i: Stage do
      if i + 1 < spine_depth then
        key_stage[spine_depth-1-i] := key_stage[spine_depth-2-i];
        valid_stage[spine_depth-1-i] := valid_stage[spine_depth-2-i];
        write_stage[spine_depth-1-i] := write_stage[spine_depth-2-i];
        result_credit_stage[spine_depth-1-i] := result_credit_stage[spine_depth-2-i];
        result_stage[spine_depth-1-i] := result_stage[spine_depth-2-i];
        key_credit_stage[spine_depth-1-i] := key_credit_stage[spine_depth-2-i];
        busy_stage[spine_depth-1-i] := busy_stage[spine_depth-2-i];
      end;
    end;
    credits := key_credits;
    if key_credit_stage[spine_depth-1] then
      credits := credits + 1;
    end;
    if entering != 0 then
      credits := credits - 1;
    end;
    assert credits <= queue_depth "dispatch holds more key credits than slice_in has entries";
    key_credits := credits;
    key_stage[0] := entering;
    valid_stage[0] := current_valid;
    write_stage[0] := write_request;
    result_credit_stage[0] := credit_back;
    result_stage[0] := sampled_result;
    key_credit_stage[0] := sampled_credit;
    busy_stage[0] := sampled_busy;

    collected := next_collected;
    miss := next_miss;
    for v: Version do
      counts[v] := counts[v] + increments[v] - decrements[v];
    end;
    dispatch_version := current;
  end;
end;

invariant "each walk is counted once until its result reaches collect"
  forall v: Version do
    counts[v] = walks_of(v, true)
  end;

liveness "every commit flips and drains"
  update_state = UpdateIdle & !drain_pending;
