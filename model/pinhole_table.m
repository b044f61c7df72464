-- Left out: the table clear after reset, the offer table, the hash functions
-- and the 16-bit expiry wrap. Every key has the same two homes (row 0 of way 0,
-- row 1 of way 1), so every request collides, and the other row of each way is
-- scanned but never used. A learned entry stays live until an expiry event for
-- its key, and expiry never moves back, which the aging pass guarantees in the
-- design. Because all keys share their homes, one lookup read serves every key,
-- and each lookup checks all of them.

const
  ROWS: 2;
  KEYS: 4;
  STASH_DEPTH: 1;
  MAX_KICKS: 2;
  JOB_LIMIT: 6;                          -- cycles from acceptance to idle
  REQUEST_LIMIT: 11;                     -- cycles a request waits for acceptance
  CLEAR_LIMIT: 5;                        -- cycles from scan result to executed clear

type
  way_t: 0..1;
  row_t: 0..ROWS-1;
  key_t: scalarset(KEYS);
  slot_t: 0..3;
  stash_index_t: 0..STASH_DEPTH-1;
  moves_t: 1..MAX_KICKS;
  age_t: 0..12;

  kind_t: enum { LEARNED, EXPIRED, STATIC };

  entry_t: record
    valid: boolean;
    key: key_t;
    kind: kind_t;
  end;

  owner_t: enum { LOOKUP, CONTROLLER, AGING };

  read_t: record
    valid: boolean;
    owner: owner_t;
    row: row_t;
    data: entry_t;
  end;

  control_t: enum { IDLE, DECIDE, CHAIN_READ, CHAIN_DECIDE };
  operation_t: enum { LEARN, ADD_STATIC, DELETE, DRAIN };

  request_t: record
    valid: boolean;
    operation: operation_t;
    key: key_t;
  end;

  clear_t: record
    valid: boolean;
    row: row_t;
    stale: boolean;                      -- row written since the scan read it
    age: age_t;
  end;

  expect_t: enum { ABSENT, PRESENT_LEARNED, PRESENT_STATIC };

var
  slot: slot_t;

  -- MACROS AND ROW REGISTERS
  macro: array[way_t] of array[row_t] of entry_t;
  macro_out: array[way_t] of read_t;     -- A_DOUT in the cycle after a read
  row_register: array[way_t] of read_t;

  -- LOOKUP
  lookup_busy: boolean;
  lookup_side_hit: array[key_t] of boolean;   -- stash and entry in flight
  lookup_expected: array[key_t] of boolean;

  -- CONTROLLER
  control: control_t;
  job_operation: operation_t;
  job_key: key_t;
  job_index: stash_index_t;
  job_age: age_t;
  request: request_t;
  request_age: age_t;
  stash: array[stash_index_t] of entry_t;
  inflight: entry_t;
  from_way: way_t;
  moves: moves_t;
  pending: array[way_t] of clear_t;

  -- AGING SCAN
  scan_address: row_t;
  scan_busy: boolean;
  scan_row: row_t;
  scan_killed: array[way_t] of boolean;
  scan_stale: array[way_t] of boolean;
  offer: array[way_t] of clear_t;

  -- REFERENCE
  expect: array[key_t] of expect_t;
  committed: boolean;

  -- PORT ACTIVITY OF ONE EDGE
  port_used: array[way_t] of boolean;
  write_strobe: array[way_t] of boolean;
  write_address: array[way_t] of row_t;
  read_now: array[way_t] of read_t;

-- HELPERS

function home(w: way_t): row_t;
begin
  return w;
end;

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
    if holds(macro[w][home(w)], k) & is_live(macro[w][home(w)]) then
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

function live_copies(k: key_t): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for w: way_t do
    for r: row_t do
      if holds(macro[w][r], k) & is_live(macro[w][r]) then
        count := count + 1;
      end;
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

procedure drop_clear(var c: clear_t);
begin
  c.valid := false;
  undefine c.row;
  undefine c.stale;
  undefine c.age;
end;

procedure expire_copy(var e: entry_t; k: key_t);
begin
  if holds(e, k) then
    if e.kind = LEARNED then
      e.kind := EXPIRED;
    end;
  end;
end;

procedure tick(var age: age_t; limit: age_t);
begin
  assert age < limit "progress bound exceeded";
  age := age + 1;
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

procedure commit_failure(k: key_t);
begin
  assert !committed "request took effect twice";
  assert expect[k] = ABSENT "insert failed for a key that was live";
  committed := true;
end;

procedure commit_delete(k: key_t);
begin
  assert !committed "request took effect twice";
  committed := true;
  expect[k] := ABSENT;
end;

-- PORT ACCESSES

procedure read_row(w: way_t; r: row_t; who: owner_t);
begin
  assert !port_used[w] "two accesses on one port in one cycle";
  switch who
  case LOOKUP:
    assert slot = 0 "lookup read outside its slot";
  case CONTROLLER:
    assert slot = 1 | slot = 3 "controller read outside its slots";
  case AGING:
    assert slot = 2 "aging read outside its slot";
  end;
  port_used[w] := true;
  read_now[w].valid := true;
  read_now[w].owner := who;
  read_now[w].row := r;
  read_now[w].data := macro[w][r];
end;

-- The controller is the only caller, so it is the only writer of the macros.
procedure write_row(w: way_t; r: row_t; e: entry_t; clearing: boolean);
begin
  assert slot = 1 | slot = 3 "controller write outside its slots";
  assert !port_used[w] "two accesses on one port in one cycle";
  port_used[w] := true;
  write_strobe[w] := true;
  write_address[w] := r;

  -- mark every clear still derived from an older read of this row
  if scan_busy then
    if scan_row = r then
      scan_stale[w] := true;
    end;
  end;
  if offer[w].valid then
    if offer[w].row = r then
      offer[w].stale := true;
    end;
  end;
  if pending[w].valid & !clearing then
    if pending[w].row = r then
      pending[w].stale := true;
    end;
  end;

  macro[w][r] := e;
end;

function row_data(w: way_t): entry_t;
begin
  assert row_register[w].valid "row register empty when the controller decides";
  assert row_register[w].owner = CONTROLLER "row register holds another owner's read";
  return row_register[w].data;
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
  undefine job_age;
end;

-- An entry in hand that has expired is dropped silently, since it is aged out.
procedure stash_or_drop(e: entry_t; displaced: boolean);
var
  placed: boolean;
begin
  if !is_live(e) then
    return;
  end;
  placed := false;
  for i: stash_index_t do
    if !placed & !is_live(stash[i]) then
      stash[i] := e;
      placed := true;
    end;
  end;
  if displaced then
    if !placed then
      assert e.kind != STATIC "static entry dropped";
      cover "displaced entry dropped" true;
      expect[e.key] := ABSENT;
    end;
  elsif placed then
    commit_insert(e.key, e.kind = STATIC);
  else
    commit_failure(e.key);
    cover "insert failed" true;
  end;
end;

procedure displace(v: entry_t; w: way_t; count: moves_t);
begin
  assert v.kind = LEARNED "static or expired entry chosen as a victim";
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

procedure read_homes();
begin
  for w: way_t do
    read_row(w, home(w), CONTROLLER);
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
    if !done & holds(row_data(w), job_key) & is_live(row_data(w)) then
      merged := row_data(w);
      if merged.kind = LEARNED then
        merged.kind := fresh.kind;
      end;
      write_row(w, home(w), merged, false);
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
    if !done & !is_live(row_data(w)) then
      write_row(w, home(w), fresh, false);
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
    victim := row_data(w);
    if !done & victim.kind != STATIC then
      write_row(w, home(w), fresh, false);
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
  empty: entry_t;
begin
  make_empty(empty);
  for w: way_t do
    if holds(row_data(w), job_key) then
      write_row(w, home(w), empty, false);
    end;
  end;
  for i: stash_index_t do
    if holds(stash[i], job_key) then
      make_empty(stash[i]);
    end;
  end;
  commit_delete(job_key);
  finish_job();
end;

procedure decide_drain();
var
  moved: boolean;
begin
  moved := false;
  if holds(stash[job_index], job_key) & is_live(stash[job_index]) then
    for w: way_t do
      if !moved & !is_live(row_data(w)) then
        write_row(w, home(w), stash[job_index], false);
        make_empty(stash[job_index]);
        moved := true;
        cover "stash entry moved home" true;
      end;
    end;
  end;
  finish_job();
end;

procedure decide_move();
var
  target_way: way_t;
  target: entry_t;
  hand: entry_t;
begin
  target_way := 1 - from_way;
  target := row_data(target_way);
  hand := inflight;
  make_empty(inflight);
  undefine from_way;

  if !is_live(hand) then
    cover "entry in hand expired" true;
    undefine moves;
    finish_job();
  elsif !is_live(target) then
    write_row(target_way, home(target_way), hand, false);
    undefine moves;
    finish_job();
  elsif target.kind != STATIC then
    write_row(target_way, home(target_way), hand, false);
    displace(target, target_way, moves + 1);
    if control = IDLE then
      undefine moves;
    end;
  else
    stash_or_drop(hand, true);
    cover "other home static" true;
    undefine moves;
    finish_job();
  end;
end;

procedure execute_clear(w: way_t);
var
  empty: entry_t;
begin
  make_empty(empty);
  assert !pending[w].stale "aging clear erases a row written after its scan read";
  assert !is_live(macro[w][pending[w].row]) "aging clear erases a live entry";
  write_row(w, pending[w].row, empty, true);
  cover "aging clear executed" true;
  drop_clear(pending[w]);
end;

procedure start_job(operation: operation_t; k: key_t);
begin
  job_operation := operation;
  job_key := k;
  job_age := 0;
  committed := false;
  read_homes();
  control := DECIDE;
end;

procedure controller_step();
var
  found: boolean;
begin
  switch control
  case IDLE:
    if pending[0].valid | pending[1].valid then
      for w: way_t do
        if pending[w].valid then
          execute_clear(w);
        end;
      end;
    elsif request.valid then
      start_job(request.operation, request.key);
      request.valid := false;
      undefine request.operation;
      undefine request.key;
      undefine request_age;
    else
      found := false;
      for i: stash_index_t do
        if !found & is_live(stash[i]) then
          start_job(DRAIN, stash[i].key);
          job_index := i;
          found := true;
        end;
      end;
    end;

  case DECIDE:
    for w: way_t do
      assert row_register[w].row = home(w) "row register holds another row";
    end;
    switch job_operation
    case LEARN, ADD_STATIC:
      decide_insert();
    case DELETE:
      decide_delete();
    case DRAIN:
      decide_drain();
    end;

  case CHAIN_READ:
    read_row(1 - from_way, home(1 - from_way), CONTROLLER);
    control := CHAIN_DECIDE;

  case CHAIN_DECIDE:
    assert row_register[1 - from_way].row = home(1 - from_way) "row register holds another row";
    decide_move();
  end;
end;

-- LOOKUP

-- The stash and the entry in flight are compared at the read edge, and every
-- copy is judged live against the same now.
procedure lookup_read();
var
  side: boolean;
begin
  for w: way_t do
    read_row(w, home(w), LOOKUP);
  end;
  for k: key_t do
    side := false;
    for i: stash_index_t do
      if holds(stash[i], k) & is_live(stash[i]) then
        side := true;
      end;
    end;
    if holds(inflight, k) & is_live(inflight) then
      side := true;
    end;
    lookup_side_hit[k] := side;
    lookup_expected[k] := expect[k] != ABSENT;
  end;
  lookup_busy := true;
end;

procedure lookup_compare();
var
  hit: boolean;
begin
  assert lookup_busy "lookup slot without a lookup";
  for w: way_t do
    assert row_register[w].valid & row_register[w].owner = LOOKUP "row register lost the lookup read";
    assert row_register[w].row = home(w) "row register holds another row";
  end;
  for k: key_t do
    hit := lookup_side_hit[k];
    for w: way_t do
      if holds(row_register[w].data, k) & is_live(row_register[w].data) then
        hit := true;
      end;
    end;
    assert hit = lookup_expected[k] "lookup result differs from the table at its read edge";
  end;
  lookup_busy := false;
  undefine lookup_side_hit;
  undefine lookup_expected;
end;

-- AGING SCAN

procedure aging_read();
begin
  if !scan_busy & !offer[0].valid & !offer[1].valid then
    for w: way_t do
      read_row(w, scan_address, AGING);
      scan_killed[w] := false;
      scan_stale[w] := false;
    end;
    scan_busy := true;
    scan_row := scan_address;
    scan_address := (scan_address + 1) % ROWS;
  end;
end;

procedure aging_compare();
var
  seen: entry_t;
begin
  if scan_busy then
    for w: way_t do
      assert row_register[w].valid & row_register[w].owner = AGING "row register lost the scan read";
      assert row_register[w].row = scan_row "row register holds another row";
      assert !offer[w].valid "scan result overwrites a waiting one";
      seen := row_register[w].data;
      if !scan_killed[w] & seen.valid then
        if seen.kind = EXPIRED then
          offer[w].valid := true;
          offer[w].row := scan_row;
          offer[w].stale := scan_stale[w];
          offer[w].age := 0;
        end;
      end;
      undefine scan_killed[w];
      undefine scan_stale[w];
    end;
    scan_busy := false;
    undefine scan_row;
  end;
end;

-- A write to a row discards every scan result and pending clear of that row.
procedure discard_on_write();
begin
  for w: way_t do
    if write_strobe[w] then
      if scan_busy then
        if scan_row = write_address[w] then
          scan_killed[w] := true;
          cover "scan read discarded" true;
        end;
      end;
      if offer[w].valid then
        if offer[w].row = write_address[w] then
          drop_clear(offer[w]);
          cover "scan result discarded" true;
        end;
      end;
      if pending[w].valid then
        if pending[w].row = write_address[w] then
          drop_clear(pending[w]);
          cover "pending clear cancelled" true;
        end;
      end;
    end;
  end;
end;

-- STATE

startstate "after table clear"
begin
  slot := 0;
  for w: way_t do
    for r: row_t do
      make_empty(macro[w][r]);
    end;
    undefine macro_out[w];
    macro_out[w].valid := false;
    undefine row_register[w];
    row_register[w].valid := false;
    drop_clear(pending[w]);
    drop_clear(offer[w]);
    undefine scan_killed[w];
    undefine scan_stale[w];
    port_used[w] := false;
    write_strobe[w] := false;
    undefine write_address[w];
    undefine read_now[w];
    read_now[w].valid := false;
  end;
  control := IDLE;
  undefine job_operation;
  undefine job_key;
  undefine job_index;
  undefine job_age;
  undefine request;
  request.valid := false;
  undefine request_age;
  for i: stash_index_t do
    make_empty(stash[i]);
  end;
  make_empty(inflight);
  undefine from_way;
  undefine moves;
  lookup_busy := false;
  undefine lookup_side_hit;
  undefine lookup_expected;
  scan_address := 0;
  scan_busy := false;
  undefine scan_row;
  for k: key_t do
    expect[k] := ABSENT;
  end;
  committed := false;
end;

-- ENVIRONMENT

ruleset operation: operation_t; k: key_t do
  rule "request arrives"
    !request.valid & operation != DRAIN
  ==>
  begin
    request.valid := true;
    request.operation := operation;
    request.key := k;
    request_age := 0;
  end;
end;

ruleset k: key_t do
  rule "expiry of a learned entry passes"
    expect[k] = PRESENT_LEARNED
  ==>
  begin
    expect[k] := ABSENT;
    for w: way_t do
      for r: row_t do
        expire_copy(macro[w][r], k);
      end;
      if macro_out[w].valid & macro_out[w].owner != LOOKUP then
        expire_copy(macro_out[w].data, k);
      end;
      if row_register[w].valid & row_register[w].owner != LOOKUP then
        expire_copy(row_register[w].data, k);
      end;
    end;
    for i: stash_index_t do
      expire_copy(stash[i], k);
    end;
    expire_copy(inflight, k);
  end;
end;

-- CLOCK EDGE

rule "clock edge"
  true
==>
var
  ready: array[way_t] of boolean;
  offered: array[way_t] of boolean;
  accept: array[way_t] of boolean;
  taken: array[way_t] of clear_t;
begin
  for w: way_t do
    ready[w] := !pending[w].valid;
    offered[w] := offer[w].valid;
  end;

  -- stash aging
  for i: stash_index_t do
    if stash[i].valid then
      if stash[i].kind = EXPIRED then
        make_empty(stash[i]);
      end;
    end;
  end;

  -- slot owner
  switch slot
  case 0:
    lookup_read();
    aging_compare();
  case 1, 3:
    controller_step();
  case 2:
    lookup_compare();
    aging_read();
  end;

  -- clear handshake, never in a cycle that writes the way
  for w: way_t do
    accept[w] := offered[w] & ready[w] & !write_strobe[w];
    taken[w] := offer[w];
  end;
  discard_on_write();
  for w: way_t do
    if accept[w] then
      cover "clear accepted" true;
      pending[w] := taken[w];
      drop_clear(offer[w]);
    end;
  end;

  -- row registers
  for w: way_t do
    row_register[w] := macro_out[w];
    macro_out[w] := read_now[w];
    undefine read_now[w];
    read_now[w].valid := false;
    port_used[w] := false;
    write_strobe[w] := false;
    undefine write_address[w];
  end;

  -- progress
  if control != IDLE then
    tick(job_age, JOB_LIMIT);
  end;
  if request.valid then
    tick(request_age, REQUEST_LIMIT);
  end;
  for w: way_t do
    if offer[w].valid then
      tick(offer[w].age, CLEAR_LIMIT);
    end;
    if pending[w].valid then
      tick(pending[w].age, CLEAR_LIMIT);
    end;
  end;

  slot := (slot + 1) % 4;
end;

-- PROPERTIES

invariant "a key is live in at most one place"
  forall k: key_t do
    live_copies(k) <= 1
  end;

invariant "rows outside the homes stay empty"
  forall w: way_t do
    forall r: row_t do
      r = home(w) | !macro[w][r].valid
    end
  end;

invariant "entry in flight only during a kick-out"
  inflight.valid -> (control = CHAIN_READ | control = CHAIN_DECIDE);

invariant "static entries stay live"
  forall k: key_t do
    expect[k] = PRESENT_STATIC -> lookup_hits(k)
  end;

liveness "controller returns to idle"
  control = IDLE;

liveness "pending clears execute"
  !pending[0].valid & !pending[1].valid;
