-- Left out: the table clear after reset, the clock gate, the offer table, the
-- hash functions, the expiry values with their 16-bit wrap, and the PH_AGED
-- counter. Every key has the same two homes (row 0 of way 0, row 1 of way 1),
-- so every request collides, and the other row of each way is scanned but never
-- used. A learned entry stays live until an expiry event for its key, expiry
-- never moves back, and a learn always carries a later expiry than the entry it
-- refreshes, so the refresh write that the RTL skips for an earlier expiry never
-- occurs here. Because all keys share their homes, one lookup read serves every
-- key, and each lookup checks all of them. With the clock gate closed, an offer
-- is taken at the end of slot 2 rather than slot 1, and its clear still runs in
-- the same slot 3. The report queue may take PH_FAIL at any edge.

const
  ROWS: 2;
  KEYS: 4;
  STASH_DEPTH: 1;
  MAX_KICKS: 2;
  JOB_LIMIT: 14;                         -- edges from acceptance to idle, report wait excluded
  REQUEST_LIMIT: 14;                     -- edges a request waits, report wait excluded
  CLEAR_DELAY: 5;                        -- edges from scan read to clear

type
  way_t: 0..1;
  row_t: 0..ROWS-1;
  key_t: scalarset(KEYS);
  slot_t: 0..3;
  stash_index_t: 0..STASH_DEPTH-1;
  moves_t: 1..MAX_KICKS;
  age_t: 0..15;
  delay_t: 0..CLEAR_DELAY;
  way_flags_t: array[way_t] of boolean;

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

  state_t: enum { IDLE, START, WAIT_ROW, EVAL, APPLY, STASH };
  operation_t: enum { LEARN, ADD_STATIC, DELETE, DRAIN };
  hand_action_t: enum { HAND_KEEP, HAND_CLEAR, HAND_VICTIM, HAND_ENTRY };
  data_select_t: enum { DATA_ZERO, DATA_ENTRY, DATA_HAND };

  request_t: record
    valid: boolean;
    operation: operation_t;
    key: key_t;
  end;

  port_t: record
    read: boolean;
    write: boolean;
    row: row_t;
  end;

  plan_t: record
    hand: hand_action_t;
    entry_from_hand: boolean;
    stash_refresh: boolean;
    stash_delete: boolean;
    drain_remove: boolean;
    to_stash: boolean;
    next_read: boolean;
    insert: boolean;                     -- insert or refresh takes effect
    delete: boolean;
  end;

  clear_t: record
    valid: boolean;
    row: row_t;
    stale: boolean;                      -- row written since the scan read it
    delay: delay_t;                      -- edges since the scan read
  end;

  expect_t: enum { ABSENT, PRESENT_LEARNED, PRESENT_STATIC };

  stash_action_t: enum { STASH_PLACE, STASH_DISCARD, STASH_REPORT };

  drop_t: record
    valid: boolean;
    live: boolean;                       -- dropped entry was live
    stale: boolean;                      -- stash held an expired entry not yet dropped
  end;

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
  state: state_t;
  job_kind: operation_t;
  first: boolean;
  entry: entry_t;                        -- request entry, later the last entry written
  entry_placed: boolean;                 -- entry register holds a copy of a table entry
  hand: entry_t;
  target_way: way_t;
  moves: moves_t;
  drain_index: stash_index_t;
  stash_from_hand: boolean;
  job_age: age_t;
  request: request_t;
  request_age: age_t;

  -- ROWS READ BY THE STEP
  row_live: way_flags_t;
  row_static: way_flags_t;
  row_match: way_flags_t;
  victim: entry_t;
  stash_hit: array[stash_index_t] of boolean;
  stash_match: array[stash_index_t] of boolean;

  -- PLAN AND PORT REGISTERS
  plan: plan_t;
  port: array[way_t] of port_t;
  port_data: data_select_t;

  -- STASH AND PENDING CLEARS
  stash: array[stash_index_t] of entry_t;
  stash_action: stash_action_t;          -- fixed at the apply edge
  stash_place: stash_index_t;
  pending: array[way_t] of clear_t;

  -- AGING SCAN
  scan_row: row_t;
  scan_read: boolean;
  scan_evaluate: boolean;
  scan_advance: boolean;
  scan_discard: way_flags_t;
  scan_stale: way_flags_t;
  scan_delay: delay_t;
  offer: array[way_t] of clear_t;

  -- REFERENCE
  expect: array[key_t] of expect_t;
  committed: boolean;
  dropped: drop_t;                       -- entry dropped at a full stash, seen at its drop

  -- PORT ACTIVITY OF ONE EDGE
  port_used: way_flags_t;
  write_strobe: way_flags_t;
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

function stash_full(): boolean;
begin
  for i: stash_index_t do
    if !is_live(stash[i]) then
      return false;
    end;
  end;
  return true;
end;

function stash_stale(): boolean;
begin
  for i: stash_index_t do
    if stash[i].valid & !is_live(stash[i]) then
      return true;
    end;
  end;
  return false;
end;

function failing(): boolean;
begin
  if state != STASH then
    return false;
  end;
  return stash_action = STASH_REPORT;
end;

-- A dropped entry in hand is hidden from lookups while its report waits.
function hand_shown(): boolean;
begin
  return hand.valid & !failing();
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
  if hand_shown() & holds(hand, k) & is_live(hand) then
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
  if hand_shown() & holds(hand, k) & is_live(hand) then
    count := count + 1;
  end;
  return count;
end;

function hand_in_step(): boolean;
begin
  if !hand.valid then
    return true;
  end;
  switch state
  case WAIT_ROW, EVAL, APPLY:
    return !first;
  case STASH:
    return stash_from_hand;
  else
    return false;
  end;
end;

function drop_allowed(i: stash_index_t): boolean;
begin
  switch state
  case IDLE:
    return true;
  case START, WAIT_ROW:
    return job_kind != DRAIN | drain_index != i;
  else
    return false;
  end;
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
  undefine c.delay;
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

procedure delay_step(var delay: delay_t);
begin
  assert delay < CLEAR_DELAY "aging clear outlives its delay";
  delay := delay + 1;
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
    assert slot = 1 "controller read outside slot 1";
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
procedure write_row(w: way_t; r: row_t; e: entry_t);
begin
  assert slot = 1 | slot = 3 "controller write outside its slots";
  assert !port_used[w] "two accesses on one port in one cycle";
  port_used[w] := true;
  write_strobe[w] := true;
  write_address[w] := r;

  -- mark every clear still derived from an older read of this row
  if scan_evaluate then
    if scan_row = r then
      scan_stale[w] := true;
    end;
  end;
  if offer[w].valid then
    if offer[w].row = r then
      offer[w].stale := true;
    end;
  end;
  if pending[w].valid & slot != 3 then
    if pending[w].row = r then
      pending[w].stale := true;
    end;
  end;

  macro[w][r] := e;
end;

procedure execute_clear(w: way_t);
var
  empty: entry_t;
begin
  make_empty(empty);
  assert pending[w].valid "slot 3 write without a pending clear";
  assert pending[w].row = port[w].row "slot 3 write to another row";
  assert pending[w].delay = CLEAR_DELAY "aging clear off its fixed delay";
  assert !pending[w].stale "aging clear erases a row written after its scan read";
  assert !is_live(macro[w][pending[w].row]) "aging clear erases a live entry";
  cover "aging clear executed" true;
  if state != IDLE then
    cover "aging clear during a job" true;
  end;
  write_row(w, pending[w].row, empty);
end;

-- Slot 1 carries every job access and slot 3 only the pending clears.
procedure port_access();
var
  data: entry_t;
begin
  for w: way_t do
    if port[w].write then
      if slot = 3 then
        execute_clear(w);
      else
        switch port_data
        case DATA_ZERO:
          make_empty(data);
        case DATA_ENTRY:
          data := entry;
        case DATA_HAND:
          data := hand;
        end;
        write_row(w, port[w].row, data);
      end;
    elsif port[w].read then
      read_row(w, port[w].row, CONTROLLER);
    end;
  end;
end;

procedure clear_ports();
begin
  for w: way_t do
    port[w].read := false;
    port[w].write := false;
    undefine port[w].row;
  end;
  undefine port_data;
end;

procedure port_write(w: way_t);
begin
  port[w].write := true;
  port[w].row := home(w);
end;

procedure port_read(w: way_t);
begin
  port[w].read := true;
  port[w].row := home(w);
end;

function row_data(w: way_t): entry_t;
begin
  assert row_register[w].valid "row register empty at the row edge";
  assert row_register[w].owner = CONTROLLER "row register holds another owner's read";
  assert row_register[w].row = home(w) "row register holds another row";
  return row_register[w].data;
end;

-- CONTROLLER

procedure finish_job();
begin
  if job_kind != DRAIN then
    assert committed "request ended without taking effect";
  end;
  committed := false;
  state := IDLE;
  undefine job_kind;
  undefine first;
  undefine entry;
  undefine entry_placed;
  undefine target_way;
  undefine moves;
  undefine drain_index;
  stash_from_hand := false;
  undefine stash_action;
  undefine stash_place;
  undefine job_age;
  dropped.valid := false;
  undefine dropped.live;
  undefine dropped.stale;
end;

procedure start_job(operation: operation_t; e: entry_t; placed: boolean);
begin
  job_kind := operation;
  first := true;
  entry := e;
  entry_placed := placed;
  job_age := 0;
  committed := false;
  state := START;
end;

procedure idle_step();
var
  fresh: entry_t;
  found: boolean;
begin
  if request.valid then
    fresh.valid := true;
    fresh.key := request.key;
    if request.operation = ADD_STATIC then
      fresh.kind := STATIC;
    else
      fresh.kind := LEARNED;
    end;
    start_job(request.operation, fresh, false);
    request.valid := false;
    undefine request.operation;
    undefine request.key;
    undefine request_age;
    return;
  end;

  -- drain only while no expired entry waits to be dropped
  for i: stash_index_t do
    if stash[i].valid & !is_live(stash[i]) then
      return;
    end;
  end;
  found := false;
  for i: stash_index_t do
    if !found & stash[i].valid then
      start_job(DRAIN, stash[i], true);
      drain_index := i;
      found := true;
    end;
  end;
end;

procedure register_rows();
var
  seen: entry_t;
begin
  for w: way_t do
    if first | w = target_way then
      seen := row_data(w);
      row_live[w] := is_live(seen);
      row_static[w] := seen.valid & seen.kind = STATIC;
      row_match[w] := holds(seen, entry.key);
    end;
  end;
  if first then
    for i: stash_index_t do
      stash_hit[i] := holds(stash[i], entry.key) & is_live(stash[i]);
      stash_match[i] := holds(stash[i], entry.key);
    end;
    if row_static[0] then
      victim := row_data(1);
    else
      victim := row_data(0);
    end;
  else
    victim := row_data(target_way);
  end;
end;

procedure plan_first();
var
  v: way_t;
  stash_found: boolean;
begin
  switch job_kind
  case DELETE:
    port_data := DATA_ZERO;
    for w: way_t do
      if row_match[w] then
        port_write(w);
      end;
    end;
    plan.stash_delete := true;
    plan.delete := true;

  case DRAIN:
    if !row_live[0] then
      port_write(0);
      plan.drain_remove := true;
    elsif !row_live[1] then
      port_write(1);
      plan.drain_remove := true;
    end;

  case LEARN, ADD_STATIC:
    stash_found := false;
    for i: stash_index_t do
      if stash_hit[i] then
        stash_found := true;
      end;
    end;

    -- refresh where the key is live, then a home that is not, then a victim
    if row_match[0] & row_live[0] then
      plan.insert := true;
      if !row_static[0] then
        port_write(0);
      end;
    elsif row_match[1] & row_live[1] then
      plan.insert := true;
      if !row_static[1] then
        port_write(1);
      end;
    elsif stash_found then
      plan.insert := true;
      plan.stash_refresh := true;
    elsif !row_live[0] then
      plan.insert := true;
      port_write(0);
    elsif !row_live[1] then
      plan.insert := true;
      port_write(1);
    elsif !row_static[0] | !row_static[1] then
      if row_static[0] then
        v := 1;
      else
        v := 0;
      end;
      plan.insert := true;
      port_write(v);
      port_read(1 - v);
      plan.hand := HAND_VICTIM;
      plan.next_read := true;
      target_way := 1 - v;
      moves := 1;
    else
      cover "both homes static" true;
      plan.to_stash := true;
    end;
  end;
end;

procedure plan_move();
var
  t: way_t;
  hand_left: boolean;
begin
  port_data := DATA_HAND;
  t := target_way;
  hand_left := false;
  if !is_live(hand) then
    cover "expired entry in hand moved" true;
  end;

  if !row_live[t] then
    port_write(t);
    plan.hand := HAND_CLEAR;
  elsif !row_static[t] then
    port_write(t);
    plan.hand := HAND_VICTIM;
    plan.entry_from_hand := true;
    target_way := 1 - t;
    moves := moves + 1;
    hand_left := true;
  elsif entry.kind != STATIC then
    cover "entry in hand sent back" true;
    port_write(1 - t);
    plan.hand := HAND_ENTRY;
    plan.entry_from_hand := true;
    moves := moves + 1;
    hand_left := true;
  else
    cover "other home static" true;
    plan.to_stash := true;
    stash_from_hand := true;
  end;

  -- the move that reaches the bound stashes the entry left in hand
  if hand_left then
    if moves = MAX_KICKS then
      cover "kick-out bound reached" true;
      plan.to_stash := true;
      stash_from_hand := true;
    else
      port_read(target_way);
      plan.next_read := true;
    end;
  end;
end;

procedure plan_step();
begin
  plan.hand := HAND_KEEP;
  plan.entry_from_hand := false;
  plan.stash_refresh := false;
  plan.stash_delete := false;
  plan.drain_remove := false;
  plan.to_stash := false;
  plan.next_read := false;
  plan.insert := false;
  plan.delete := false;
  port_data := DATA_ENTRY;
  if first then
    plan_first();
  else
    plan_move();
  end;
  first := false;
end;

-- The controller registers the liveness of the entry sent and of every stash
-- place at the apply edge and acts on that view at the next edge, so the
-- outcome is fixed here. A dropped entry leaves the reference at once, though
-- the controller waits for the report.
procedure enter_stash();
var
  sent: entry_t;
  found: boolean;
begin
  state := STASH;
  if stash_from_hand then
    sent := hand;
  else
    sent := entry;
  end;

  -- free place first, then one holding an expired entry
  found := false;
  for i: stash_index_t do
    if !found & !stash[i].valid then
      stash_place := i;
      found := true;
    end;
  end;
  for i: stash_index_t do
    if !found & !is_live(stash[i]) then
      stash_place := i;
      found := true;
    end;
  end;
  if found then
    stash_action := STASH_PLACE;
    return;
  end;

  -- full stash
  dropped.valid := true;
  dropped.live := is_live(sent);
  dropped.stale := stash_stale();
  if !is_live(sent) then
    cover "expired entry dropped at a full stash" true;
    stash_action := STASH_DISCARD;
  elsif stash_from_hand then
    assert hand.kind != STATIC "static entry dropped";
    cover "displaced entry dropped" true;
    expect[hand.key] := ABSENT;
    stash_action := STASH_REPORT;
  else
    commit_failure(entry.key);
    cover "insert failed" true;
    stash_action := STASH_REPORT;
  end;
end;

procedure apply_step();
var
  old_hand: entry_t;
  wrote: boolean;
begin
  old_hand := hand;
  wrote := port[0].write | port[1].write;

  -- entries taken into the hand
  switch plan.hand
  case HAND_CLEAR:
    make_empty(hand);
  case HAND_VICTIM:
    hand := victim;
  case HAND_ENTRY:
    hand := entry;
  else
  end;
  if plan.entry_from_hand then
    entry := old_hand;
    entry_placed := true;
  elsif wrote & port_data = DATA_ENTRY then
    entry_placed := true;
  end;

  -- stash
  for i: stash_index_t do
    if plan.stash_refresh & stash_hit[i] then
      assert stash[i].valid "refreshed stash entry gone";
      if job_kind = ADD_STATIC then
        stash[i].kind := STATIC;
      elsif stash[i].kind != STATIC then
        stash[i].kind := LEARNED;
      end;
    end;
    if plan.stash_delete & stash_match[i] then
      make_empty(stash[i]);
    end;
    if plan.drain_remove & drain_index = i then
      cover "stash entry moved home" true;
      make_empty(stash[i]);
    end;
  end;

  -- reference
  if plan.insert then
    commit_insert(entry.key, job_kind = ADD_STATIC);
  end;
  if plan.delete then
    commit_delete(entry.key);
  end;

  undefine row_live;
  undefine row_static;
  undefine row_match;
  undefine victim;
  undefine stash_hit;
  undefine stash_match;

  if plan.next_read then
    state := WAIT_ROW;
  elsif plan.to_stash then
    enter_stash();
  else
    finish_job();
  end;
  undefine plan;
end;

procedure stash_step(report_ready: boolean);
begin
  switch stash_action
  case STASH_PLACE:
    if stash[stash_place].valid then
      assert !is_live(stash[stash_place]) "stash place taken from a live entry";
      cover "expired stash entry replaced" true;
    end;
    if stash_from_hand then
      stash[stash_place] := hand;
      make_empty(hand);
    else
      stash[stash_place] := entry;
      commit_insert(entry.key, job_kind = ADD_STATIC);
    end;
    finish_job();
  case STASH_DISCARD:
    make_empty(hand);
    finish_job();
  case STASH_REPORT:
    if report_ready then
      if stash_from_hand then
        make_empty(hand);
      end;
      finish_job();
    end;
  end;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  end;
  return a.key = b.key & a.kind = b.kind;
end;

-- The entry taken into the hand must be the one that the step's write replaces.
procedure check_overwrite();
var
  taken: entry_t;
begin
  if state != APPLY | slot != 1 then
    return;
  end;
  switch plan.hand
  case HAND_VICTIM:
    taken := victim;
  case HAND_ENTRY:
    taken := entry;
  else
    return;
  end;
  for w: way_t do
    if port[w].write then
      assert same_entry(macro[w][port[w].row], taken) "entry taken into the hand is not the one overwritten";
    end;
  end;
end;

procedure controller_step(report_ready: boolean);
begin
  switch state
  case IDLE:
    idle_step();
  case START:
    if slot = 0 then
      for w: way_t do
        port_read(w);
      end;
      state := WAIT_ROW;
    end;
  case WAIT_ROW:
    if slot = 3 then
      register_rows();
      state := EVAL;
    end;
  case EVAL:
    if slot = 0 then
      plan_step();
      state := APPLY;
    end;
  case APPLY:
    if slot = 1 then
      apply_step();
    end;
  case STASH:
    stash_step(report_ready);
  end;
end;

-- CLEAR HANDSHAKE

-- A write to a row at this edge withdraws every clear derived from an older read of it.
function withdrawn(w: way_t; r: row_t): boolean;
begin
  return write_strobe[w] & write_address[w] = r;
end;

procedure pending_step(accept: way_flags_t);
begin
  for w: way_t do
    if accept[w] then
      cover "clear accepted" true;
      if withdrawn(w, offer[w].row) then
        cover "scan result discarded" true;
      else
        pending[w] := offer[w];
      end;
    elsif pending[w].valid then
      if slot = 3 & port[w].write then
        drop_clear(pending[w]);
      elsif withdrawn(w, pending[w].row) then
        drop_clear(pending[w]);
      end;
    end;
  end;
end;

-- AGING SCAN

procedure aging_read();
begin
  for w: way_t do
    read_row(w, scan_row, AGING);
  end;
end;

procedure aging_step(ready: way_flags_t);
var
  kept: way_flags_t;
  evaluating: boolean;
  take: boolean;
  seen: entry_t;
begin
  for w: way_t do
    kept[w] := false;
    if offer[w].valid & !ready[w] then
      kept[w] := !withdrawn(w, offer[w].row);
    end;
  end;
  evaluating := scan_evaluate & slot = 0;
  take := evaluating & !kept[0] & !kept[1];

  -- offers
  for w: way_t do
    if take then
      drop_clear(offer[w]);
      assert row_register[w].valid & row_register[w].owner = AGING "row register lost the scan read";
      assert row_register[w].row = scan_row "row register holds another row";
      seen := row_register[w].data;
      if seen.valid & !scan_discard[w] & !withdrawn(w, scan_row) then
        if seen.kind = EXPIRED then
          offer[w].valid := true;
          offer[w].row := scan_row;
          offer[w].stale := scan_stale[w];
          offer[w].delay := scan_delay;
        end;
      end;
    elsif !kept[w] then
      drop_clear(offer[w]);
    end;
  end;

  -- read and evaluation steps
  if evaluating then
    scan_advance := take;
    scan_evaluate := false;
    undefine scan_discard;
    undefine scan_stale;
    undefine scan_delay;
  elsif scan_evaluate then
    for w: way_t do
      if withdrawn(w, scan_row) then
        scan_discard[w] := true;
      end;
    end;
  end;
  if slot = 2 & scan_read then
    scan_read := false;
    scan_evaluate := true;
    for w: way_t do
      scan_discard[w] := false;
      scan_stale[w] := false;
    end;
    scan_delay := 0;
  elsif slot = 1 & !scan_read & !scan_evaluate then
    scan_read := true;
    if scan_advance then
      scan_row := (scan_row + 1) % ROWS;
    end;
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
    if hand_shown() & holds(hand, k) & is_live(hand) then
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
    port_used[w] := false;
    write_strobe[w] := false;
    undefine write_address[w];
    undefine read_now[w];
    read_now[w].valid := false;
  end;
  clear_ports();
  state := IDLE;
  undefine job_kind;
  undefine first;
  undefine entry;
  undefine entry_placed;
  make_empty(hand);
  undefine target_way;
  undefine moves;
  undefine drain_index;
  stash_from_hand := false;
  undefine job_age;
  undefine request;
  request.valid := false;
  undefine request_age;
  undefine row_live;
  undefine row_static;
  undefine row_match;
  undefine victim;
  undefine stash_hit;
  undefine stash_match;
  undefine plan;
  for i: stash_index_t do
    make_empty(stash[i]);
  end;
  undefine stash_action;
  undefine stash_place;
  lookup_busy := false;
  undefine lookup_side_hit;
  undefine lookup_expected;
  scan_row := ROWS - 1;
  scan_read := false;
  scan_evaluate := false;
  scan_advance := true;
  undefine scan_discard;
  undefine scan_stale;
  undefine scan_delay;
  for k: key_t do
    expect[k] := ABSENT;
  end;
  committed := false;
  undefine dropped;
  dropped.valid := false;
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
    expire_copy(hand, k);
    if state = EVAL | state = APPLY then
      expire_copy(victim, k);
    end;
    if state != IDLE then
      if entry_placed then
        expire_copy(entry, k);
      end;
    end;
  end;
end;

-- The PH_AGED counter and the registered expiry view that time a drop are left
-- out, so an expired entry may go at any edge that allows drops.
ruleset i: stash_index_t do
  rule "stash drops an expired entry"
    stash[i].valid & !is_live(stash[i]) & drop_allowed(i)
  ==>
  begin
    make_empty(stash[i]);
  end;
end;

-- CLOCK EDGE

ruleset report_ready: boolean do
  rule "clock edge"
    !report_ready | failing()
  ==>
  var
    ready: way_flags_t;
    accept: way_flags_t;
  begin
    -- clear delays
    if scan_evaluate then
      delay_step(scan_delay);
    end;
    for w: way_t do
      if offer[w].valid then
        delay_step(offer[w].delay);
      end;
      if pending[w].valid then
        delay_step(pending[w].delay);
      end;
    end;

    -- slot owner
    switch slot
    case 0:
      lookup_read();
    case 1, 3:
      check_overwrite();
      port_access();
    case 2:
      if scan_read then
        aging_read();
      end;
    end;

    -- clear handshake
    for w: way_t do
      ready[w] := !pending[w].valid;
      accept[w] := offer[w].valid & ready[w];
    end;
    pending_step(accept);
    aging_step(ready);

    -- controller
    controller_step(report_ready);
    if slot = 1 | slot = 3 then
      clear_ports();
    elsif slot = 2 then
      for w: way_t do
        port[w].read := false;
        port[w].write := pending[w].valid;
        if pending[w].valid then
          port[w].row := pending[w].row;
        end;
      end;
      port_data := DATA_ZERO;
    end;

    -- lookup compare
    if slot = 2 then
      lookup_compare();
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
    if state != IDLE & !failing() then
      tick(job_age, JOB_LIMIT);
    end;
    if request.valid & !failing() then
      tick(request_age, REQUEST_LIMIT);
    end;

    slot := (slot + 1) % 4;
  end;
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
  hand_in_step();

invariant "static entries stay live"
  forall k: key_t do
    expect[k] = PRESENT_STATIC -> lookup_hits(k)
  end;

invariant "no live entry dropped while the stash holds an expired one"
  (dropped.valid & dropped.live) -> !dropped.stale;

invariant "PH_FAIL only for an entry live at its drop"
  failing() -> (dropped.valid & dropped.live);

liveness "controller returns to idle"
  state = IDLE;

liveness "pending clears execute"
  !pending[0].valid & !pending[1].valid;
