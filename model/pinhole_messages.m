-- Left out: the slot frame, the row registers, the table clear after reset, the
-- 16-bit expiry wrap, the PH_AGED counter and the wait for a PH_FAIL report to
-- be taken. Every step of a unit is atomic, and steps of different units
-- interleave in any order, so the rules are checked for any timing between the
-- controller, the aging scan, the requesters and lookups.
-- Each way has one row, which every key shares. A macro write is seen by the
-- aging scan and by the pending clears in the same step.

const
  KEYS: 4;
  STASH_DEPTH: 1;
  MAX_KICKS: 2;

type
  way_t: 0..1;
  key_t: scalarset(KEYS);
  stash_index_t: 0..STASH_DEPTH-1;
  moves_t: 1..MAX_KICKS;

  kind_t: enum { LEARNED, EXPIRED, STATIC };

  entry_t: record
    valid: boolean;
    key: key_t;
    kind: kind_t;
  end;

  message_t: enum { PLACE, REFRESH, SWAP, PUT_BACK, REMOVE, AGE_CLEAR };
  operation_t: enum { LEARN, ADD_STATIC, DELETE, DRAIN };
  control_t: enum { IDLE, READ, DECIDE, CHAIN_READ, CHAIN_DECIDE };
  scan_state_t: enum { SCAN_IDLE, SCAN_READ, SCAN_OFFERED };

  request_t: record
    valid: boolean;
    operation: operation_t;
    key: key_t;
  end;

  scan_t: record
    state: scan_state_t;
    seen: entry_t;
  end;

  expect_t: enum { ABSENT, PRESENT_LEARNED, PRESENT_STATIC };

  drop_t: record
    valid: boolean;
    live: boolean;                       -- dropped entry was live
    stale: boolean;                      -- stash held an expired entry not yet dropped
    reported: boolean;                   -- PH_FAIL raised
  end;

var
  -- TABLE
  home_row: array[way_t] of entry_t;
  stash: array[stash_index_t] of entry_t;
  inflight: entry_t;
  written: entry_t;                      -- last entry the chain wrote

  -- CONTROLLER
  control: control_t;
  job_operation: operation_t;
  job_key: key_t;
  job_index: stash_index_t;
  snapshot: array[way_t] of entry_t;
  from_way: way_t;
  moves: moves_t;
  request: request_t;
  pending: array[way_t] of boolean;

  -- REQUESTERS
  config_waiting: boolean;               -- configuration request not yet acknowledged
  acknowledge: boolean;                  -- ACK on its way to configuration

  -- AGING SCAN
  scan: array[way_t] of scan_t;

  -- REFERENCE
  expect: array[key_t] of expect_t;
  committed: boolean;
  dropped: drop_t;                       -- last entry dropped at a full stash, until the next job

-- HELPERS

function is_live(e: entry_t): boolean;
begin
  if !e.valid then
    return false;
  end;
  return e.kind != EXPIRED;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  if !e.valid then
    return false;
  end;
  return e.key = k;
end;

function lookup_hits(k: key_t): boolean;
var
  found: boolean;
begin
  found := false;
  for w: way_t do
    if holds(home_row[w], k) & is_live(home_row[w]) then
      found := true;
    end;
  end;
  for i: stash_index_t do
    if holds(stash[i], k) & is_live(stash[i]) then
      found := true;
    end;
  end;
  if holds(inflight, k) & is_live(inflight) then
    found := true;
  end;
  return found;
end;

function live_copies(k: key_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  for w: way_t do
    if holds(home_row[w], k) & is_live(home_row[w]) then
      count := count + 1;
    end;
  end;
  for i: stash_index_t do
    if holds(stash[i], k) & is_live(stash[i]) then
      count := count + 1;
    end;
  end;
  if holds(inflight, k) & is_live(inflight) then
    count := count + 1;
  end;
  return count;
end;

procedure make_empty(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.kind;
end;

procedure expire_copy(var e: entry_t; k: key_t);
begin
  if holds(e, k) then
    if e.kind = LEARNED then
      e.kind := EXPIRED;
    end;
  end;
end;

procedure scan_to_idle(w: way_t);
begin
  scan[w].state := SCAN_IDLE;
  make_empty(scan[w].seen);
end;

-- REFERENCE TABLE

procedure commit_insert(k: key_t; fixed: boolean);
begin
  assert !committed "request took effect twice";
  committed := true;
  if fixed then
    expect[k] := PRESENT_STATIC;
  elsif expect[k] = ABSENT then
    expect[k] := PRESENT_LEARNED;
  end;
end;

-- ROW MESSAGES

-- Each row state accepts only the messages listed here.
procedure deliver(w: way_t; message: message_t; e: entry_t);
var
  old: entry_t;
begin
  old := home_row[w];
  switch message
  case PLACE:
    if is_live(old) then
      error "PLACE sent to a row that holds a live entry";
    end;
  case REFRESH:
    if !(holds(old, e.key) & is_live(old)) then
      error "REFRESH sent to a row that does not hold the key live";
    end;
  case SWAP:
    if !old.valid then
      error "SWAP sent to an empty row";
    end;
    if old.kind != LEARNED then
      error "SWAP sent to a static or expired row";
    end;
  case PUT_BACK:
    if old.valid & !holds(old, written.key) then
      error "PUT_BACK sent to a row that holds another entry";
    end;
  case REMOVE:
    if old.valid & !holds(old, e.key) then
      error "REMOVE sent to a row that holds another key";
    end;
  case AGE_CLEAR:
    if !old.valid then
      error "aging clear sent to an empty row";
    end;
    if old.kind != EXPIRED then
      error "aging clear sent to a row that is not expired";
    end;
  end;

  if message = REMOVE | message = AGE_CLEAR then
    make_empty(home_row[w]);
  else
    home_row[w] := e;
  end;

  -- the write discards every clear derived from an older read
  if scan[w].state != SCAN_IDLE then
    cover "scan result discarded" true;
    scan_to_idle(w);
  end;
  if pending[w] & message != AGE_CLEAR then
    cover "pending clear cancelled" true;
  end;
  pending[w] := false;
end;

-- CONTROLLER

procedure finish_job();
begin
  if job_operation != DRAIN then
    assert committed "request ended without taking effect";
  end;
  committed := false;
  control := IDLE;
  undefine job_operation;
  undefine job_key;
  undefine job_index;
  undefine snapshot;
  undefine from_way;
  undefine moves;
  make_empty(written);
end;

procedure clear_drop();
begin
  dropped.valid := false;
  undefine dropped.live;
  undefine dropped.stale;
  undefine dropped.reported;
end;

procedure stash_or_drop(e: entry_t; displaced: boolean);
var
  placed: boolean;
begin
  -- free place first, then one holding an expired entry
  placed := false;
  for i: stash_index_t do
    if !placed & !stash[i].valid then
      stash[i] := e;
      placed := true;
    end;
  end;
  for i: stash_index_t do
    if !placed & !is_live(stash[i]) then
      cover "expired stash entry replaced" true;
      stash[i] := e;
      placed := true;
    end;
  end;
  if placed then
    if !displaced then
      commit_insert(e.key, e.kind = STATIC);
    end;
    return;
  end;

  -- full stash
  dropped.valid := true;
  dropped.live := is_live(e);
  dropped.stale := exists i: stash_index_t do stash[i].valid & !is_live(stash[i]) end;
  dropped.reported := is_live(e);
  if !is_live(e) then
    cover "expired entry dropped at a full stash" true;
  elsif displaced then
    assert e.kind != STATIC "static entry dropped";
    cover "displaced entry dropped" true;
    expect[e.key] := ABSENT;
  else
    assert !committed "request took effect twice";
    cover "insert failed" true;
    assert expect[e.key] = ABSENT "insert failed for a key that was live";
    committed := true;
  end;
end;

procedure displace(v: entry_t; w: way_t; count: moves_t);
begin
  if count = MAX_KICKS then
    cover "kick-out bound reached" true;
    stash_or_drop(v, true);
    finish_job();
  else
    inflight := v;
    from_way := w;
    moves := count;
    control := CHAIN_READ;
  end;
end;

procedure decide_insert();
var
  fresh: entry_t;
  merged: entry_t;
  done: boolean;
  victim: entry_t;
begin
  fresh.valid := true;
  fresh.key := job_key;
  if job_operation = ADD_STATIC then
    fresh.kind := STATIC;
  else
    fresh.kind := LEARNED;
  end;
  done := false;

  -- refresh where the key is live
  for i: stash_index_t do
    if !done & holds(stash[i], job_key) & is_live(stash[i]) then
      if stash[i].kind = LEARNED then
        stash[i].kind := fresh.kind;
      end;
      done := true;
    end;
  end;
  for w: way_t do
    if !done & holds(snapshot[w], job_key) & is_live(snapshot[w]) then
      merged := snapshot[w];
      if merged.kind = LEARNED then
        merged.kind := fresh.kind;
      end;
      deliver(w, REFRESH, merged);
      done := true;
    end;
  end;
  if done then
    commit_insert(job_key, fresh.kind = STATIC);
    finish_job();
    return;
  end;

  -- free home, way 0 first
  for w: way_t do
    if !done & !is_live(snapshot[w]) then
      deliver(w, PLACE, fresh);
      done := true;
    end;
  end;
  if done then
    commit_insert(job_key, fresh.kind = STATIC);
    finish_job();
    return;
  end;

  -- kick out a learned home, way 0 first
  for w: way_t do
    victim := snapshot[w];
    if !done & victim.kind != STATIC then
      deliver(w, SWAP, fresh);
      written := fresh;
      commit_insert(job_key, fresh.kind = STATIC);
      done := true;
      displace(victim, w, 1);
    end;
  end;
  if done then
    return;
  end;

  -- both homes static
  stash_or_drop(fresh, false);
  finish_job();
end;

procedure decide_delete();
var
  gone: entry_t;
begin
  gone.valid := true;
  gone.key := job_key;
  gone.kind := LEARNED;
  for w: way_t do
    if holds(snapshot[w], job_key) then
      deliver(w, REMOVE, gone);
    end;
  end;
  for i: stash_index_t do
    if holds(stash[i], job_key) then
      make_empty(stash[i]);
    end;
  end;
  assert !committed "request took effect twice";
  committed := true;
  expect[job_key] := ABSENT;
  finish_job();
end;

procedure decide_drain();
var
  moved: boolean;
begin
  moved := false;
  if holds(stash[job_index], job_key) & is_live(stash[job_index]) then
    for w: way_t do
      if !moved & !is_live(snapshot[w]) then
        deliver(w, PLACE, stash[job_index]);
        cover "stash entry moved home" true;
        make_empty(stash[job_index]);
        moved := true;
      end;
    end;
  end;
  finish_job();
end;

-- With the other home static, the entry in hand goes back where it came from and
-- takes out the entry written there, unless that entry is static too.
procedure decide_move();
var
  target_way: way_t;
  target: entry_t;
  hand: entry_t;
  back: entry_t;
  count: moves_t;
begin
  target_way := 1 - from_way;
  target := snapshot[target_way];
  hand := inflight;
  make_empty(inflight);

  if !is_live(hand) then
    cover "entry in hand expired" true;
    finish_job();
  elsif !is_live(target) then
    deliver(target_way, PLACE, hand);
    finish_job();
  elsif target.kind != STATIC then
    deliver(target_way, SWAP, hand);
    written := hand;
    count := moves + 1;
    undefine snapshot;
    displace(target, target_way, count);
  elsif written.kind != STATIC then
    cover "entry in hand sent back" true;
    back := written;
    deliver(from_way, PUT_BACK, hand);
    written := hand;
    count := moves + 1;
    undefine snapshot;
    displace(back, from_way, count);
  else
    stash_or_drop(hand, true);
    cover "other home static" true;
    finish_job();
  end;
end;

-- STATE

startstate "after table clear"
begin
  for w: way_t do
    make_empty(home_row[w]);
    pending[w] := false;
    scan_to_idle(w);
  end;
  for i: stash_index_t do
    make_empty(stash[i]);
  end;
  make_empty(inflight);
  make_empty(written);
  control := IDLE;
  undefine job_operation;
  undefine job_key;
  undefine job_index;
  undefine snapshot;
  undefine from_way;
  undefine moves;
  undefine request;
  request.valid := false;
  config_waiting := false;
  acknowledge := false;
  for k: key_t do
    expect[k] := ABSENT;
  end;
  committed := false;
  clear_drop();
end;

-- REQUESTERS

ruleset k: key_t do
  rule "SD engine sends learn"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.operation := LEARN;
    request.key := k;
  end;

  rule "configuration sends add static"
    !request.valid & !config_waiting
  ==>
  begin
    request.valid := true;
    request.operation := ADD_STATIC;
    request.key := k;
    config_waiting := true;
  end;

  rule "configuration sends delete"
    !request.valid & !config_waiting
  ==>
  begin
    request.valid := true;
    request.operation := DELETE;
    request.key := k;
    config_waiting := true;
  end;
end;

rule "configuration takes ACK"
  acknowledge
==>
begin
  if !config_waiting then
    error "ACK without a configuration request";
  end;
  config_waiting := false;
  acknowledge := false;
end;

-- CONTROLLER

-- A pending clear may execute between any two steps of a job.
ruleset w: way_t do
  rule "controller executes pending clear"
    pending[w]
  ==>
  var
    nothing: entry_t;
  begin
    make_empty(nothing);
    if control != IDLE then
      cover "aging clear during a job" true;
    end;
    deliver(w, AGE_CLEAR, nothing);
  end;
end;

rule "controller accepts request"
  control = IDLE & request.valid
==>
begin
  if request.operation != LEARN then
    if acknowledge then
      error "second ACK before the first was taken";
    end;
    acknowledge := true;
  end;
  job_operation := request.operation;
  job_key := request.key;
  committed := false;
  clear_drop();
  control := READ;
  request.valid := false;
  undefine request.operation;
  undefine request.key;
end;

rule "controller starts stash drain"
  control = IDLE & !request.valid
  & exists i: stash_index_t do is_live(stash[i]) end
==>
var
  found: boolean;
begin
  found := false;
  for i: stash_index_t do
    if !found & is_live(stash[i]) then
      job_operation := DRAIN;
      job_key := stash[i].key;
      job_index := i;
      found := true;
    end;
  end;
  committed := false;
  clear_drop();
  control := READ;
end;

rule "controller reads homes"
  control = READ
==>
begin
  snapshot := home_row;
  control := DECIDE;
end;

rule "controller decides"
  control = DECIDE
==>
begin
  switch job_operation
  case LEARN, ADD_STATIC:
    decide_insert();
  case DELETE:
    decide_delete();
  case DRAIN:
    decide_drain();
  end;
end;

rule "controller reads other home"
  control = CHAIN_READ
==>
begin
  undefine snapshot;
  snapshot[1 - from_way] := home_row[1 - from_way];
  control := CHAIN_DECIDE;
end;

rule "controller moves entry in hand"
  control = CHAIN_DECIDE
==>
begin
  decide_move();
end;

rule "stash drops expired entries"
  exists i: stash_index_t do stash[i].valid & !is_live(stash[i]) end
==>
begin
  for i: stash_index_t do
    if stash[i].valid & !is_live(stash[i]) then
      make_empty(stash[i]);
    end;
  end;
end;

-- AGING SCAN

ruleset w: way_t do
  rule "aging reads row"
    scan[w].state = SCAN_IDLE
  ==>
  begin
    scan[w].seen := home_row[w];
    scan[w].state := SCAN_READ;
  end;

  rule "aging compares row"
    scan[w].state = SCAN_READ
  ==>
  begin
    if scan[w].seen.valid & scan[w].seen.kind = EXPIRED then
      scan[w].state := SCAN_OFFERED;
    else
      scan_to_idle(w);
    end;
  end;

  rule "controller accepts clear"
    scan[w].state = SCAN_OFFERED & !pending[w]
  ==>
  begin
    pending[w] := true;
    scan_to_idle(w);
  end;
end;

-- LOOKUP AND TIME

ruleset k: key_t do
  rule "lookup"
    true
  ==>
  begin
    assert lookup_hits(k) = (expect[k] != ABSENT) "lookup result differs from the table contents";
  end;

  rule "expiry of a learned entry passes"
    expect[k] = PRESENT_LEARNED
  ==>
  begin
    expect[k] := ABSENT;
    for w: way_t do
      expire_copy(home_row[w], k);
      if control = DECIDE | (control = CHAIN_DECIDE & w != from_way) then
        expire_copy(snapshot[w], k);
      end;
      if scan[w].state != SCAN_IDLE then
        expire_copy(scan[w].seen, k);
      end;
    end;
    for i: stash_index_t do
      expire_copy(stash[i], k);
    end;
    expire_copy(inflight, k);
    expire_copy(written, k);
  end;
end;

-- PROPERTIES

invariant "a key is live in at most one place"
  forall k: key_t do
    live_copies(k) <= 1
  end;

invariant "pending clear only for an expired row"
  forall w: way_t do
    pending[w] -> (home_row[w].valid & home_row[w].kind = EXPIRED)
  end;

invariant "no live entry dropped while the stash holds an expired one"
  (dropped.valid & dropped.live) -> !dropped.stale;

invariant "PH_FAIL only for an entry live at its drop"
  (dropped.valid & dropped.reported) -> dropped.live;

liveness "controller returns to idle"
  control = IDLE;

liveness "pending clears execute"
  !pending[0] & !pending[1];

liveness "configuration request acknowledged"
  !config_waiting;
