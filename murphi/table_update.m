const
  -- run settings, changed by make for each run
  words: 2;
  core_resets: true;
  ring_resets: true;
  bist_runs: false;
  bist_repeats: true;
  other_slices_walk: true;
  check_progress: true;

  resets: core_resets | ring_resets;
  plans: (1 << words) - 1;
  slice_count: 2;
  bist_slice: 0;
  fifo_depth: 2;
  ring_depth: 2;
  walk_limit: 1;
  numbers: 4;

  -- design rules, each cleared in turn by make to show what it prevents
  lock_after_retry: true;
  lock_after_taddr_retry: true;
  one_burst_in_flight: true;
  ring_reset_sets_bit: true;
  core_bit_kept: true;
  count_reloaded: true;
  snapshot_cleared_by_reset: true;
  bist_window_checked: true;
  valid_before_flip: true;

type
  Word: 0..words-1;
  Pointer: 0..words;
  Slice: 0..slice_count-1;
  Version: 0..1;
  Number: 0..numbers-1;
  Walks: 0..walk_limit;
  Table: array [Word] of boolean;
  Entry: enum { Absent, Latest, Outdated };
  Valid: array [Version] of boolean;

  Kind: enum { TAddr, TDataHigh, TDataLow, Commit, SliceCtrl, BistCtrl, RingCtrl };
  Status: enum { StatusRequest, StatusDone, StatusRetry, StatusError };

  Frame: record
    kind: Kind;
    word: Word;
    latest: boolean;
    table: Table;
    full: boolean;
    on: boolean;
    clear_core: boolean;
    clear_ring: boolean;
    status: Status;
  end;

  UpdateKind: enum { UpdateWrite, UpdateValid, UpdateBist };

  Update: record
    kind: UpdateKind;
    pointer: Pointer;
    latest: boolean;
    valid: Valid;
  end;

  SliceState: record
    memory: Table;
    valid: Valid;
    bist_running: boolean;
  end;

  CoreSlice: record
    in_service: boolean;
    stale: boolean;
    bist_active: boolean;
    missed: boolean;
    valid: Valid;
  end;

  CommitStage: enum { CommitWaiting, CommitSettling };

  Snapshot: record
    received: Number;
    drained: Number;
    drained_valid: boolean;
    stale: boolean;
    bist_done: boolean;
    empty: boolean;
    rejected: boolean;
  end;

  Phase: enum { Idle, Sending, Numbering, Polling, Recovering, Clearing, Loading };
  Step: enum { StepAddress, StepHigh, StepLow, StepCommitAddress, StepCommit, StepFinished };
  BistStep: enum { BistInService, BistOffSent, BistWaitEmpty, BistStartSent, BistWaitDone, BistWaitFresh, BistOnSent, BistFinished };

var
  -- software
  sw_phase: Phase;
  sw_current: array [Word] of boolean;
  sw_plan: array [Word] of boolean;
  sw_full: boolean;
  sw_word: Pointer;
  sw_step: Step;
  sw_restart: boolean;
  sw_restart_word: Pointer;
  sw_restart_step: Step;
  sw_lost: boolean;
  sw_accepted: boolean;
  sw_count: Number;
  sw_number: Number;
  sw_core_reset: boolean;
  sw_bist: BistStep;

  -- ring and ring station
  ring: array [0..ring_depth-1] of Frame;
  ring_used: 0..ring_depth;
  core_reset_bit: boolean;
  ring_reset_bit: boolean;
  lock: boolean;
  loaded: boolean;
  count: Number;
  registers: Snapshot;

  -- crossing
  fifo: array [0..fifo_depth-1] of Frame;
  fifo_used: 0..fifo_depth;
  snapshot: Snapshot;
  snapshot_full: boolean;

  -- update
  pointer: Pointer;
  high: Frame;
  high_held: boolean;
  commit: Frame;
  commit_stage: CommitStage;
  fresh: array [Slice] of boolean;
  window_write: boolean;

  -- version state and slice control in the core
  version: Version;
  table_valid: Valid;
  published: array [Version] of array [Word] of Entry;
  received: Number;
  drained: Number;
  drained_valid: boolean;
  drain_pending: boolean;
  drain_number: Number;
  bist_done: boolean;
  rejected: boolean;
  core_slices: array [Slice] of CoreSlice;

  -- spine and slices
  spine: array [Slice] of Update;
  slices: array [Slice] of SliceState;

  -- walks by place, slice and version
  keys: array [Slice] of array [Version] of Walks;
  walks: array [Slice] of array [Version] of Walks;
  misses: array [Slice] of array [Version] of Walks;

function has(plan: 1..plans; w: Word): boolean;
var rest: 0..plans;
begin
  rest := plan;
  for i: Word do
    if i < w then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function in_flight(v: Version): 0..walk_limit;
var total: 0..walk_limit;
begin
  total := 0;
  for s: Slice do
    total := total + keys[s][v] + walks[s][v] + misses[s][v];
  end;
  return total;
end;

function walks_total(): 0..walk_limit;
begin
  return in_flight(0) + in_flight(1);
end;

function slice_empty(s: Slice): boolean;
begin
  return isundefined(spine[s].kind) & !core_slices[s].bist_active
    & forall v: Version do keys[s][v] = 0 & walks[s][v] = 0 & misses[s][v] = 0 end;
end;

function serving(s: Slice): boolean;
begin
  return core_slices[s].in_service & !core_slices[s].stale;
end;

function spine_empty(): boolean;
begin
  return forall s: Slice do isundefined(spine[s].kind) end;
end;

function ring_empty(): boolean;
begin
  return ring_used = 0;
end;

function software_free(): boolean;
begin
  return !sw_lost & ring_used = 0
    & (sw_phase = Idle | sw_phase = Sending | sw_phase = Numbering | sw_phase = Polling);
end;

function table_frame(f: Frame): boolean;
begin
  return f.kind = TAddr | f.kind = TDataHigh | f.kind = TDataLow | f.kind = Commit;
end;

function next_word(w: Word): Pointer;
begin
  for i: Word do
    if i > w & sw_plan[i] & !sw_current[i] then
      return i;
    end;
  end;
  return words;
end;

function first_word(): Pointer;
begin
  for i: Word do
    if sw_plan[i] & !sw_current[i] then
      return i;
    end;
  end;
  return words;
end;

function readers(v: Version): 0..walk_limit;
var total: 0..walk_limit;
begin
  total := 0;
  for s: Slice do
    total := total + keys[s][v] + walks[s][v];
  end;
  return total;
end;

-- software has decided to write word w again, so every copy of it in flight is old
procedure outdate(w: Word);
begin
  assert !table_valid[version] | published[version][w] = Absent
    "software rewrites a word of the current table";
  for v: Version do
    assert readers(v) = 0 | published[v][w] = Absent
      "software rewrites a word that a walk in flight can read";
    if published[v][w] = Latest then
      published[v][w] := Outdated;
    end;
  end;
  for i: 0..ring_depth-1 do
    if i < ring_used & (ring[i].kind = TDataHigh | ring[i].kind = TDataLow) & ring[i].word = w then
      ring[i].latest := false;
    end;
  end;
  for i: 0..fifo_depth-1 do
    if i < fifo_used & (fifo[i].kind = TDataHigh | fifo[i].kind = TDataLow) & fifo[i].word = w then
      fifo[i].latest := false;
    end;
  end;
  if high_held & high.word = w then
    high.latest := false;
  end;
  for s: Slice do
    if !isundefined(spine[s].kind) & spine[s].kind = UpdateWrite & spine[s].pointer = w then
      spine[s].latest := false;
    end;
    slices[s].memory[w] := false;
  end;
end;

-- no walk can read the retired table after it drains, and software writes a free word before
-- any table reaches it again, so their contents are set to one value to keep the state space small
procedure forget_retired();
begin
  for w: Word do
    if published[version][w] = Absent then
      for s: Slice do
        slices[s].memory[w] := false;
      end;
    end;
    published[1 - version][w] := Absent;
  end;
end;

procedure send(f: Frame);
begin
  assert ring_used < ring_depth "ring overflow";
  ring[ring_used] := f;
  ring[ring_used].status := StatusRequest;
  ring_used := ring_used + 1;
end;

procedure pop_ring();
begin
  for i: 0..ring_depth-1 do
    if i + 1 < ring_depth then
      ring[i] := ring[i+1];
    end;
  end;
  undefine ring[ring_depth-1];
  ring_used := ring_used - 1;
end;

procedure pop_fifo();
begin
  for i: 0..fifo_depth-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[fifo_depth-1];
  fifo_used := fifo_used - 1;
end;

procedure clear_plan();
begin
  undefine sw_plan;
  undefine sw_full;
  undefine sw_word;
  undefine sw_step;
  undefine sw_number;
  sw_accepted := false;
  sw_restart := false;
  undefine sw_restart_word;
  undefine sw_restart_step;
end;

procedure start_plan();
begin
  sw_word := first_word();
  if sw_word = words then
    sw_step := StepCommit;
  else
    sw_step := StepAddress;
  end;
  sw_accepted := false;
  sw_restart := false;
  undefine sw_restart_word;
  undefine sw_restart_step;
  undefine sw_number;
  sw_phase := Sending;
end;

procedure mark_restart(f: Frame);
begin
  if !sw_restart & !isundefined(sw_step) then
    sw_restart := true;
    if f.kind = Commit then
      sw_restart_word := words;
      sw_restart_step := StepCommitAddress;
    else
      sw_restart_word := f.word;
      sw_restart_step := StepAddress;
    end;
  end;
end;

-- the frame needs to be sent again after a retry, an error or a drop
procedure bist_resend(f: Frame);
begin
  switch f.kind
  case SliceCtrl:
    if f.on then
      sw_bist := BistWaitFresh;
    else
      sw_bist := BistInService;
    end;
  case BistCtrl:
    sw_bist := BistWaitEmpty;
  else
    error "not a slice control frame";
  end;
end;

procedure take_snapshot(var r: Snapshot);
begin
  r.received := received;
  r.drained := drained;
  r.drained_valid := drained_valid;
  r.stale := core_slices[bist_slice].stale;
  r.bist_done := bist_done;
  r.empty := slice_empty(bist_slice);
  r.rejected := rejected;
end;

procedure clear_registers();
begin
  registers.received := 0;
  registers.drained := 0;
  registers.drained_valid := false;
  registers.stale := false;
  registers.bist_done := false;
  registers.empty := false;
  registers.rejected := false;
end;

procedure empty_fifo();
begin
  undefine fifo;
  fifo_used := 0;
end;

procedure drop_ring();
begin
  for i: 0..ring_depth-1 do
    if i < ring_used then
      switch ring[i].kind
      case TAddr, TDataHigh, TDataLow, Commit:
        mark_restart(ring[i]);
      case SliceCtrl, BistCtrl:
        bist_resend(ring[i]);
      case RingCtrl:
        sw_phase := Recovering;
      end;
    end;
  end;
  undefine ring;
  ring_used := 0;
end;

procedure broadcast(u: Update);
begin
  for s: Slice do
    assert isundefined(spine[s].kind) "spine stage overwritten";
    spine[s] := u;
  end;
end;

procedure send_valid();
var u: Update;
begin
  for s: Slice do
    u.kind := UpdateValid;
    undefine u.pointer;
    undefine u.latest;
    u.valid := core_slices[s].valid;
    spine[s] := u;
  end;
end;

procedure settle_commit();
var new: Version;
begin
  new := 1 - version;
  for s: Slice do
    alias c: core_slices[s] do
      fresh[s] := c.stale & commit.full & (!bist_window_checked | (!c.missed & !c.bist_active));
      if c.stale & !fresh[s] then
        c.valid[0] := false;
        c.valid[1] := false;
      else
        c.valid[new] := true;
        if fresh[s] then
          c.valid[version] := false;
        end;
      end;
    end;
  end;
  send_valid();
end;

procedure flip();
var new: Version;
begin
  new := 1 - version;
  assert in_flight(new) = 0 "commit flipped with walks of its version in flight";
  assert spine_empty() | !valid_before_flip "commit flipped before its table-valid bits reached the slices";
  for s: Slice do
    if fresh[s] then
      core_slices[s].stale := false;
    end;
    if !core_slices[s].stale then
      for w: Word do
        assert !commit.table[w] | slices[s].memory[w]
          "commit took effect before an earlier write reached a slice";
      end;
    end;
    core_slices[s].missed := false;
  end;
  version := new;
  table_valid[new] := true;
  for w: Word do
    if commit.table[w] then
      published[new][w] := Latest;
    else
      published[new][w] := Absent;
    end;
  end;
  window_write := false;
  drain_pending := true;
  drain_number := received;
  undefine commit;
  undefine commit_stage;
  undefine fresh;
end;

procedure core_reset_state();
begin
  empty_fifo();
  undefine snapshot;
  snapshot_full := false;
  pointer := 0;
  undefine high;
  high_held := false;
  undefine commit;
  undefine commit_stage;
  undefine fresh;
  window_write := false;
  version := 0;
  table_valid[0] := false;
  table_valid[1] := false;
  for v: Version do
    for w: Word do
      published[v][w] := Absent;
    end;
  end;
  received := 0;
  drained := 0;
  drained_valid := false;
  drain_pending := false;
  undefine drain_number;
  bist_done := false;
  rejected := false;
  for s: Slice do
    alias c: core_slices[s] do
      c.in_service := true;
      c.stale := false;
      c.bist_active := false;
      c.missed := false;
      c.valid[0] := false;
      c.valid[1] := false;
    end;
    undefine spine[s];
    slices[s].valid[0] := false;
    slices[s].valid[1] := false;
    if slices[s].bist_running then
      for w: Word do
        slices[s].memory[w] := false;
      end;
    end;
    slices[s].bist_running := false;
    for v: Version do
      keys[s][v] := 0;
      walks[s][v] := 0;
      misses[s][v] := 0;
    end;
  end;
end;

startstate "power on"
begin
  sw_phase := Recovering;
  for w: Word do
    sw_current[w] := false;
  end;
  clear_plan();
  sw_lost := true;
  sw_count := 0;
  sw_core_reset := false;
  sw_bist := BistInService;

  undefine ring;
  ring_used := 0;
  core_reset_bit := true;
  ring_reset_bit := ring_reset_sets_bit;
  lock := true;
  loaded := false;
  count := 0;
  clear_registers();

  for s: Slice do
    for w: Word do
      slices[s].memory[w] := false;
    end;
    slices[s].bist_running := false;
  end;
  core_reset_state();
end;

-- software: table updates

ruleset plan: 1..plans do
  rule "software plans an update"
    sw_phase = Idle & !sw_lost
  ==>
  begin
    sw_full := true;
    for w: Word do
      sw_plan[w] := has(plan, w);
      if sw_plan[w] & sw_current[w] then
        sw_full := false;
      end;
      if sw_plan[w] & !sw_current[w] then
        outdate(w);
      end;
    end;
    start_plan();
  end;
end;

rule "software sends a table frame"
  sw_phase = Sending & !sw_lost & !sw_restart & sw_step != StepFinished
  & ring_used < ring_depth
  & (!one_burst_in_flight | ring_empty()
     | (sw_step != StepAddress & sw_step != StepCommitAddress))
==>
var f: Frame;
begin
  undefine f;
  switch sw_step
  case StepAddress:
    f.kind := TAddr;
    f.word := sw_word;
    sw_step := StepHigh;
  case StepHigh:
    f.kind := TDataHigh;
    f.word := sw_word;
    f.latest := true;
    sw_step := StepLow;
  case StepLow:
    f.kind := TDataLow;
    f.word := sw_word;
    f.latest := true;
    if next_word(sw_word) = words then
      sw_word := words;
      sw_step := StepCommit;
    elsif next_word(sw_word) = sw_word + 1 then
      sw_word := sw_word + 1;
      sw_step := StepHigh;
    else
      sw_word := next_word(sw_word);
      sw_step := StepAddress;
    end;
  case StepCommitAddress:
    f.kind := TAddr;
    f.word := 0;
    sw_step := StepCommit;
  case StepCommit:
    f.kind := Commit;
    for w: Word do
      f.table[w] := sw_plan[w];
    end;
    f.full := sw_full;
    sw_step := StepFinished;
  end;
  send(f);
end;

rule "software takes an answer"
  ring_used > 0 & ring[0].status != StatusRequest
==>
var f: Frame;
begin
  f := ring[0];
  pop_ring();
  switch f.kind
  case TAddr, TDataHigh, TDataLow, Commit:
    if isundefined(sw_step) then
      error "table frame answered with no update in progress";
    end;
    switch f.status
    case StatusDone:
      if f.kind = Commit then
        sw_accepted := true;
      end;
    case StatusRetry:
      mark_restart(f);
    case StatusError:
      sw_lost := true;
    end;
  case SliceCtrl, BistCtrl:
    if !(sw_bist = BistOffSent & f.kind = SliceCtrl & !f.on
         | sw_bist = BistStartSent & f.kind = BistCtrl
         | sw_bist = BistOnSent & f.kind = SliceCtrl & f.on) then
      error "slice control frame answered in the wrong step";
    end;
    switch f.status
    case StatusDone:
      switch sw_bist
      case BistOffSent:
        sw_bist := BistWaitEmpty;
      case BistStartSent:
        sw_bist := BistWaitDone;
      case BistOnSent:
        if bist_repeats then
          sw_bist := BistInService;
        else
          sw_bist := BistFinished;
        end;
      end;
    case StatusRetry:
      bist_resend(f);
    case StatusError:
      bist_resend(f);
      sw_lost := true;
    end;
  case RingCtrl:
    if sw_phase != Clearing | f.status != StatusDone then
      error "unexpected answer to RING_CTRL";
    end;
    sw_phase := Loading;
  end;
end;

rule "software restarts its burst"
  sw_phase = Sending & sw_restart & !sw_lost & ring_empty()
==>
begin
  sw_word := sw_restart_word;
  sw_step := sw_restart_step;
  sw_restart := false;
  undefine sw_restart_word;
  undefine sw_restart_step;
  sw_accepted := false;
end;

rule "software has its commit accepted"
  sw_phase = Sending & sw_step = StepFinished & sw_accepted
  & !sw_restart & !sw_lost & ring_empty()
==>
begin
  sw_phase := Numbering;
end;

rule "software reads its commit number"
  sw_phase = Numbering & !sw_lost & ring_empty()
==>
begin
  if core_reset_bit | ring_reset_bit then
    sw_lost := true;
  elsif loaded then
    if count = (sw_count + 1) % numbers then
      sw_number := count;
      sw_phase := Polling;
    elsif count = sw_count then
      start_plan();
    else
      error "commit count out of step with software";
    end;
  end;
end;

rule "software polls the drained number"
  sw_phase = Polling & !sw_lost & ring_empty()
  & loaded & registers.drained_valid & registers.drained = sw_number
==>
begin
  for w: Word do
    sw_current[w] := sw_plan[w];
  end;
  sw_count := sw_number;
  clear_plan();
  sw_phase := Idle;
end;

rule "software polls the reset bits"
  sw_phase = Polling & !sw_lost & ring_empty()
  & (core_reset_bit | ring_reset_bit)
==>
begin
  sw_lost := true;
end;

-- software: recovery after a reset

rule "software sees an error"
  sw_lost & ring_empty() & sw_phase != Recovering & sw_phase != Clearing & sw_phase != Loading
==>
begin
  sw_phase := Recovering;
end;

rule "software clears the reset bits"
  sw_phase = Recovering & ring_empty()
==>
var f: Frame;
begin
  if core_reset_bit then
    sw_core_reset := true;
  end;
  if core_reset_bit | ring_reset_bit then
    undefine f;
    f.kind := RingCtrl;
    f.clear_core := core_reset_bit;
    f.clear_ring := ring_reset_bit;
    send(f);
    sw_phase := Clearing;
  else
    sw_phase := Loading;
  end;
end;

rule "software waits for the commit count"
  sw_phase = Loading & ring_empty()
==>
begin
  if core_reset_bit | ring_reset_bit then
    sw_phase := Recovering;
  elsif loaded then
    sw_lost := false;
    if sw_core_reset then
      sw_core_reset := false;
      sw_count := count;
      for w: Word do
        sw_current[w] := false;
      end;
      clear_plan();
      sw_bist := BistInService;
      sw_phase := Idle;
    else
      switch sw_bist
      case BistOffSent, BistWaitEmpty:
        sw_bist := BistInService;
      case BistStartSent, BistWaitDone:
        sw_bist := BistWaitEmpty;
      case BistOnSent:
        sw_bist := BistWaitFresh;
      end;
      if isundefined(sw_full) then
        sw_phase := Idle;
      elsif count = (sw_count + 1) % numbers then
        sw_number := count;
        sw_phase := Polling;
      elsif count = sw_count then
        start_plan();
      else
        error "commit count out of step after a ring reset";
      end;
    end;
  end;
end;

-- software: memory BIST

rule "software takes the BIST slice out of service"
  bist_runs & sw_bist = BistInService & software_free()
==>
var f: Frame;
begin
  undefine f;
  f.kind := SliceCtrl;
  f.on := false;
  send(f);
  sw_bist := BistOffSent;
end;

rule "software starts BIST on an empty slice"
  sw_bist = BistWaitEmpty & software_free() & loaded & registers.empty
==>
var f: Frame;
begin
  undefine f;
  f.kind := BistCtrl;
  send(f);
  sw_bist := BistStartSent;
end;

rule "software sees BIST end"
  sw_bist = BistWaitDone & software_free() & loaded
  & (registers.rejected | registers.stale & registers.bist_done)
==>
begin
  if registers.rejected then
    sw_bist := BistWaitEmpty;
  else
    sw_bist := BistWaitFresh;
  end;
end;

rule "software returns the BIST slice to service"
  sw_bist = BistWaitFresh & software_free() & loaded & !registers.stale
==>
var f: Frame;
begin
  undefine f;
  f.kind := SliceCtrl;
  f.on := true;
  send(f);
  sw_bist := BistOnSent;
end;

-- ring station

rule "station answers a write"
  exists i: 0..ring_depth-1 do i < ring_used & ring[i].status = StatusRequest end
==>
var i: 0..ring_depth;
begin
  i := 0;
  while ring[i].status != StatusRequest do
    i := i + 1;
  end;
  alias f: ring[i] do
    if f.kind = RingCtrl then
      if f.clear_core then
        core_reset_bit := false;
      end;
      if f.clear_ring then
        ring_reset_bit := false;
      end;
      f.status := StatusDone;
    elsif core_reset_bit | ring_reset_bit then
      f.status := StatusError;
    elsif lock_after_retry & lock & (f.kind = TDataHigh | f.kind = TDataLow | f.kind = Commit) then
      f.status := StatusRetry;
    elsif f.kind = Commit & !loaded then
      f.status := StatusRetry;
      lock := true;
    elsif fifo_used = fifo_depth then
      f.status := StatusRetry;
      if f.kind = TDataHigh | f.kind = TDataLow | f.kind = Commit
         | (f.kind = TAddr & lock_after_taddr_retry) then
        lock := true;
      end;
    else
      fifo[fifo_used] := f;
      undefine fifo[fifo_used].status;
      fifo_used := fifo_used + 1;
      f.status := StatusDone;
      if f.kind = TAddr then
        lock := false;
      end;
      if f.kind = Commit then
        count := (count + 1) % numbers;
      end;
    end;
  end;
end;

rule "station takes a snapshot"
  snapshot_full
==>
begin
  registers := snapshot;
  if !loaded then
    count := snapshot.received;
    loaded := true;
  end;
  undefine snapshot;
  snapshot_full := false;
end;

function snapshot_changed(): boolean;
var r: Snapshot;
begin
  take_snapshot(r);
  return r != registers;
end;

-- a copy equal to the registers changes nothing, so only new copies are sent
rule "core sends a snapshot"
  resets & !snapshot_full & (!loaded | snapshot_changed())
==>
begin
  take_snapshot(snapshot);
  snapshot_full := true;
end;

-- without resets a copy in flight shows nothing that an older copy in the registers does not
rule "station takes a snapshot at once"
  !resets & (!loaded | snapshot_changed())
==>
begin
  take_snapshot(registers);
  if !loaded then
    count := registers.received;
    loaded := true;
  end;
end;

-- update

rule "update takes a posted write"
  fifo_used > 0 & isundefined(commit.kind)
  & (fifo[0].kind != TDataLow & fifo[0].kind != TDataHigh | !high_held | spine_empty())
  & (fifo[0].kind != BistCtrl | isundefined(spine[bist_slice].kind))
==>
var f: Frame;
var u: Update;
begin
  f := fifo[0];
  pop_fifo();
  switch f.kind
  case TAddr:
    pointer := f.word;
    undefine high;
    high_held := false;
  case TDataHigh, TDataLow:
    if !high_held then
      high := f;
      high_held := true;
    else
      if pointer < words then
        u.kind := UpdateWrite;
        u.pointer := pointer;
        u.latest := high.kind = TDataHigh & f.kind = TDataLow & high.word = f.word
          & high.latest & f.latest & pointer = f.word;
        undefine u.valid;
        broadcast(u);
        pointer := pointer + 1;
      end;
      window_write := true;
      for s: Slice do
        if core_slices[s].bist_active then
          core_slices[s].missed := true;
        end;
      end;
      undefine high;
      high_held := false;
    end;
  case Commit:
    commit := f;
    commit_stage := CommitWaiting;
    received := (received + 1) % numbers;
  case SliceCtrl:
    core_slices[bist_slice].in_service := f.on;
  case BistCtrl:
    alias c: core_slices[bist_slice] do
      if c.in_service | !slice_empty(bist_slice) then
        rejected := true;
      else
        rejected := false;
        bist_done := false;
        c.stale := true;
        c.bist_active := true;
        c.missed := window_write;
        c.valid[0] := false;
        c.valid[1] := false;
        u.kind := UpdateBist;
        undefine u.pointer;
        undefine u.latest;
        undefine u.valid;
        spine[bist_slice] := u;
      end;
    end;
  else
    error "unexpected posted write";
  end;
end;

rule "commit waits for writes and walks"
  !isundefined(commit.kind) & commit_stage = CommitWaiting
  & spine_empty() & in_flight(1 - version) = 0 & !drain_pending
==>
begin
  settle_commit();
  if valid_before_flip then
    commit_stage := CommitSettling;
  else
    flip();
  end;
end;

rule "commit flips the version"
  !isundefined(commit.kind) & commit_stage = CommitSettling & spine_empty()
==>
begin
  flip();
end;

rule "retired version drains"
  drain_pending & in_flight(1 - version) = 0
==>
begin
  drained := drain_number;
  drained_valid := true;
  drain_pending := false;
  undefine drain_number;
  forget_retired();
end;

-- slices

-- the spine has the same depth to every slice, so an update reaches all of them in one step
rule "slices take an update"
  !spine_empty()
==>
begin
  for s: Slice do
    if !isundefined(spine[s].kind) then
      alias u: spine[s]; sl: slices[s] do
        switch u.kind
        case UpdateWrite:
          if !sl.bist_running & u.pointer < words then
            sl.memory[u.pointer] := u.latest;
          end;
        case UpdateValid:
          sl.valid := u.valid;
        case UpdateBist:
          if sl.bist_running then
            error "BIST started on a slice that runs BIST";
          end;
          sl.bist_running := true;
          sl.valid[0] := false;
          sl.valid[1] := false;
          for w: Word do
            sl.memory[w] := false;
          end;
        end;
        undefine u;
      end;
    end;
  end;
end;

ruleset s: Slice do
  rule "slice ends BIST"
    slices[s].bist_running
  ==>
  begin
    slices[s].bist_running := false;
    core_slices[s].bist_active := false;
    bist_done := true;
  end;

  -- below the occupancy threshold a key goes to the lowest-numbered slice in service
  rule "dispatch sends a key"
    walks_total() < walk_limit & table_valid[version] & serving(s)
    & (s = bist_slice | other_slices_walk)
    & forall t: Slice do t >= s | !serving(t) end
  ==>
  begin
    keys[s][version] := keys[s][version] + 1;
  end;

  ruleset v: Version do
    rule "slice loads a key into a walk"
      keys[s][v] > 0
    ==>
    begin
      assert slices[s].valid[v] = core_slices[s].valid[v]
        "key loaded while the slice holds an old table-valid bit";
      keys[s][v] := keys[s][v] - 1;
      if slices[s].valid[v] then
        walks[s][v] := walks[s][v] + 1;
      else
        misses[s][v] := misses[s][v] + 1;
      end;
    end;

    rule "result leaves the slice"
      walks[s][v] > 0
    ==>
    begin
      walks[s][v] := walks[s][v] - 1;
    end;

    rule "miss leaves the slice"
      misses[s][v] > 0
    ==>
    begin
      misses[s][v] := misses[s][v] - 1;
    end;
  end;
end;

-- resets

rule "core reset"
  core_resets
==>
begin
  core_reset_state();
  core_reset_bit := true;
  if count_reloaded then
    loaded := false;
  end;
end;

rule "ring reset"
  ring_resets
==>
begin
  drop_ring();
  empty_fifo();
  if snapshot_cleared_by_reset then
    undefine snapshot;
    snapshot_full := false;
  end;
  if !core_bit_kept then
    core_reset_bit := false;
  end;
  ring_reset_bit := ring_reset_sets_bit;
  lock := true;
  count := 0;
  loaded := !count_reloaded;
  clear_registers();
end;

-- properties

invariant "data: a walk reads its version's table as published"
  forall s: Slice do forall v: Version do
    walks[s][v] > 0 ->
      forall w: Word do
        published[v][w] = Absent | published[v][w] = Latest & slices[s].memory[w]
      end
  end end;

liveness "software completes an update"
  !check_progress | sw_phase = Idle;

liveness "the BIST slice returns to service"
  !check_progress | (sw_bist = BistInService | sw_bist = BistFinished)
  & core_slices[bist_slice].in_service & !core_slices[bist_slice].stale;
