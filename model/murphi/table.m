-- SIZES

const
  FLOWS: 5;
  INDEXES: 2;
  STASH_DEPTH: 1;
  PACKETS: 6;
  FINS: 1;
  DEPTH: 2;             -- packets between lookup and write
  JOIN_ENTRIES: 4;
  DISPLACE_LIMIT: 2;    -- eight in the design
  WAIT_LIMIT: 2;        -- eight frames in the design
  INBOX: 2;

  TABLE_SLOTS: 2 * INDEXES;
  STASH_FIRST: TABLE_SLOTS + 1;
  CARRY: TABLE_SLOTS + STASH_DEPTH + 1;
  NOWHERE: 0;

-- TYPES

type
  flow_id: scalarset(FLOWS);
  way_id: 0..1;
  index_id: 0..INDEXES - 1;
  count_t: 0..PACKETS;
  location: NOWHERE..CARRY;
  place: 1..CARRY;
  visit: 1..CARRY - 1;
  slot_t: 1..DEPTH;
  credit_t: 0..JOIN_ENTRIES;

  entry: record
    valid: boolean;
    flow: flow_id;
    count: count_t;
  end;

  store_t: array [place] of entry;

  action_t: enum { UPDATE, CREATE, DISPLACE, EVICT, CLOSE, CLOSE_NEW };

  packet: record
    flow: flow_id;
    seq: count_t;
    action: action_t;
    target: location;
    count: count_t;
    occupant: entry;
  end;

  message_kind: enum { CARRY_MESSAGE, CLOSED_MESSAGE };

  message_t: record
    kind: message_kind;
    target: location;   -- first candidate of the carried flow
  end;

  engine_state: enum { ENGINE_IDLE, ENGINE_READ, ENGINE_WRITE, ENGINE_PARK };
  sweeper_state: enum { SWEEP_IDLE, SWEEP_INVALIDATE, SWEEP_RETURN };

-- STATE

var
  store: store_t;
  pending: array [slot_t] of packet;    -- oldest first
  in_flight: 0..DEPTH;

  inbox: array [1..INBOX] of message_t; -- to the insert engine, oldest first
  inbox_used: 0..INBOX;

  engine: record
    state: engine_state;
    target: location;
    victim: entry;
    steps: 0..DISPLACE_LIMIT;
    waits: 0..WAIT_LIMIT;
  end;

  sweeper: record
    state: sweeper_state;
    pointer: visit;
    captured: entry;
    destination: location;
  end;

  join_used: credit_t;
  join_reserved: boolean;

  seen: array [flow_id] of count_t;
  exported: array [flow_id] of count_t;
  accepted: 0..PACKETS;
  fins: 0..FINS;

-- HASH AND LOCATIONS

-- All flows collide: index 0 in way 0 and index 1 in way 1.
function h0(f: flow_id): index_id;
begin
  return 0;
end;

function h1(f: flow_id): index_id;
begin
  return 1;
end;

function candidate(f: flow_id; w: way_id): location;
begin
  if w = 0 then
    return h0(f) + 1;
  else
    return INDEXES + h1(f) + 1;
  endif;
end;

function is_table(l: location): boolean;
begin
  return l >= 1 & l <= TABLE_SLOTS;
end;

function way_of(l: location): way_id;
begin
  return (l - 1) / INDEXES;
end;

function other_candidate(f: flow_id; l: location): location;
begin
  if way_of(l) = 0 then
    return candidate(f, 1);
  else
    return candidate(f, 0);
  endif;
end;

function find(view: store_t; f: flow_id): location;
begin
  for w: way_id do
    if view[candidate(f, w)].valid & view[candidate(f, w)].flow = f then
      return candidate(f, w);
    endif;
  endfor;
  for s := STASH_FIRST to CARRY do
    if view[s].valid & view[s].flow = f then
      return s;
    endif;
  endfor;
  return NOWHERE;
end;

function free_stash(view: store_t): location;
begin
  for s := STASH_FIRST to CARRY - 1 do
    if !view[s].valid then
      return s;
    endif;
  endfor;
  return NOWHERE;
end;

function join_free(): credit_t;
begin
  return JOIN_ENTRIES - join_used - (join_reserved ? 1 : 0);
end;

-- a location that a packet between lookup and write will write
function claimed(l: location): boolean;
begin
  for n: slot_t do
    if n <= in_flight then
      if pending[n].action != CLOSE_NEW & pending[n].target = l then
        return true;
      endif;
      if pending[n].action = DISPLACE & l = CARRY then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- claimed by a packet that puts a new flow there, so no tag can follow a move
function claimed_by_insert(l: location): boolean;
begin
  for n: slot_t do
    if n <= in_flight then
      if (pending[n].action = CREATE | pending[n].action = DISPLACE | pending[n].action = EVICT) & pending[n].target = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the sweeper holds a location from its read to its write, ahead of the engine
function sweeper_holds(l: location): boolean;
begin
  return (sweeper.state = SWEEP_INVALIDATE & sweeper.pointer = l) |
         (sweeper.state = SWEEP_RETURN & (sweeper.pointer = l | sweeper.destination = l));
end;

-- The table as the next lookup sees it: committed state plus the writes still
-- in flight, in order. This is what the tags hold.
function lookup_view(): store_t;
var view: store_t;
begin
  view := store;
  for n: slot_t do
    if n <= in_flight then
      alias p: pending[n] do
      switch p.action
      case UPDATE:
        view[p.target].count := p.count;
      case CLOSE:
        view[p.target].valid := false;
        undefine view[p.target].flow;
        undefine view[p.target].count;
      case CREATE, DISPLACE, EVICT:
        if p.action = DISPLACE then
          view[CARRY] := p.occupant;
        endif;
        view[p.target].valid := true;
        view[p.target].flow := p.flow;
        view[p.target].count := p.count;
      case CLOSE_NEW:
      endswitch;
      endalias;
    endif;
  endfor;
  return view;
end;

function displace_pending(): boolean;
begin
  for n: slot_t do
    if n <= in_flight & pending[n].action = DISPLACE then
      return true;
    endif;
  endfor;
  return false;
end;

-- MESSAGES

procedure post(kind: message_kind; target: location);
begin
  assert inbox_used < INBOX "engine inbox overflow";
  inbox_used := inbox_used + 1;
  inbox[inbox_used].kind := kind;
  if kind = CARRY_MESSAGE then
    inbox[inbox_used].target := target;
  endif;
end;

procedure hand_off(f: flow_id; c: count_t; reserved: boolean);
begin
  if reserved then
    assert join_reserved "sweeper hand-off without a reserved entry";
    join_reserved := false;
  else
    assert join_free() > 0 "join refuses a hand-off";
  endif;
  join_used := join_used + 1;
  exported[f] := exported[f] + c;
end;

-- Tags of packets between lookup and write follow a flow that is moved.
procedure relocate(f: flow_id; source: location; destination: location);
begin
  for n: slot_t do
    if n <= in_flight then
      if pending[n].action != CLOSE_NEW & pending[n].target = source & pending[n].flow = f then
        assert pending[n].action = UPDATE | pending[n].action = CLOSE "relocation of a tag that expects no move";
        pending[n].target := destination;
      endif;
    endif;
  endfor;
end;

procedure empty(l: location);
begin
  store[l].valid := false;
  undefine store[l].flow;
  undefine store[l].count;
end;

procedure engine_stop();
begin
  undefine engine;
  engine.state := ENGINE_IDLE;
end;

-- the carry goes to the stash, or to join when the stash is full
procedure engine_give_up();
begin
  undefine engine;
  engine.state := ENGINE_PARK;
end;

-- a lost slot makes the read data stale, so the step starts again with a read
procedure engine_wait();
begin
  if engine.waits + 1 = WAIT_LIMIT then
    engine_give_up();
  else
    engine.waits := engine.waits + 1;
    engine.state := ENGINE_READ;
    undefine engine.victim;
  endif;
end;

procedure sweeper_next();
begin
  sweeper.state := SWEEP_IDLE;
  undefine sweeper.captured;
  undefine sweeper.destination;
  sweeper.pointer := (sweeper.pointer % (CARRY - 1)) + 1;
end;

procedure sweeper_retry();
begin
  if sweeper.state = SWEEP_INVALIDATE then
    join_reserved := false;
  endif;
  sweeper.state := SWEEP_IDLE;
  undefine sweeper.captured;
  undefine sweeper.destination;
end;

-- START

startstate
begin
  for p: place do
    undefine store[p];
    store[p].valid := false;
  endfor;
  undefine pending;
  in_flight := 0;
  undefine inbox;
  inbox_used := 0;
  engine_stop();
  undefine sweeper;
  sweeper.state := SWEEP_IDLE;
  sweeper.pointer := 1;
  join_used := 0;
  join_reserved := false;
  for f: flow_id do
    seen[f] := 0;
    exported[f] := 0;
  endfor;
  accepted := 0;
  fins := 0;
end;

-- PIPELINE PACKETS

-- Lookup result: hit or insert outcome, decided against the tags
ruleset f: flow_id; fin: boolean do
rule "packet looks up"
  in_flight < DEPTH & accepted < PACKETS & (!fin | fins < FINS) &
  join_free() >= in_flight + 2
==>
var
  view: store_t;
  hit: location;
begin
  -- A pending invalidation on one of the packet's locations is written first, as
  -- in the slot plan, so the packet sees that slot free and may start a new flow.
  if sweeper.state = SWEEP_INVALIDATE &
     (sweeper.captured.flow = f | sweeper.pointer = candidate(f, 0) | sweeper.pointer = candidate(f, 1)) then
    cover "packet of the flow meets a pending invalidation" sweeper.captured.flow = f;
    cover "packet of another flow meets a pending invalidation" sweeper.captured.flow != f;
    assert store[sweeper.pointer] = sweeper.captured & !claimed(sweeper.pointer) "pending invalidation overtaken";
    empty(sweeper.pointer);
    hand_off(sweeper.captured.flow, sweeper.captured.count, true);
    sweeper_next();
  endif;

  seen[f] := seen[f] + 1;
  accepted := accepted + 1;
  if fin then
    fins := fins + 1;
  endif;
  view := lookup_view();
  hit := find(view, f);
  alias p: pending[in_flight + 1] do
  p.flow := f;
  p.seq := seen[f];
  if hit != NOWHERE then
    p.target := hit;
    p.count := view[hit].count + 1;
    p.action := (fin ? CLOSE : UPDATE);
  else
    p.count := 1;
    if fin then
      p.action := CLOSE_NEW;
    elsif !view[candidate(f, 0)].valid then
      p.action := CREATE;
      p.target := candidate(f, 0);
    elsif !view[candidate(f, 1)].valid then
      p.action := CREATE;
      p.target := candidate(f, 1);
    elsif engine.state = ENGINE_IDLE & inbox_used = 0 & !displace_pending() then
      p.action := DISPLACE;
      p.target := candidate(f, 0);
      p.occupant := view[p.target];
    elsif free_stash(view) != NOWHERE then
      p.action := CREATE;
      p.target := free_stash(view);
    else
      p.action := EVICT;
      p.target := candidate(f, 0);
      p.occupant := view[p.target];
    endif;
  endif;
  endalias;
  in_flight := in_flight + 1;
end;
endruleset;

-- Update, insert to a free slot or the stash, displace into the carry, evict to join
rule "packet writes"
  in_flight > 0
==>
begin
  alias p: pending[1] do
  switch p.action
  case UPDATE, CLOSE:
    assert store[p.target].valid & store[p.target].flow = p.flow "write lands on another flow";
    assert store[p.target].count + 1 = p.count "update lost or doubled";
    assert exported[p.flow] + p.count = p.seq "flow count out of order";
    if p.action = UPDATE then
      store[p.target].count := p.count;
    else
      empty(p.target);
      hand_off(p.flow, p.count, false);
      if p.target = CARRY then
        post(CLOSED_MESSAGE, NOWHERE);
      endif;
    endif;

  case CREATE:
    assert !store[p.target].valid "create overwrites a slot";
    assert find(store, p.flow) = NOWHERE "flow created twice";
    assert exported[p.flow] + 1 = p.seq "flow count out of order";
    store[p.target].valid := true;
    store[p.target].flow := p.flow;
    store[p.target].count := 1;

  case DISPLACE, EVICT:
    assert store[p.target] = p.occupant "displaced occupant changed";
    assert find(store, p.flow) = NOWHERE "flow created twice";
    assert exported[p.flow] + 1 = p.seq "flow count out of order";
    if p.action = DISPLACE then
      assert !store[CARRY].valid "carry overwritten";
      store[CARRY] := p.occupant;
      post(CARRY_MESSAGE, other_candidate(p.occupant.flow, p.target));
    else
      cover "packet evicts the way 0 occupant" true;
      hand_off(p.occupant.flow, p.occupant.count, false);
    endif;
    store[p.target].flow := p.flow;
    store[p.target].count := 1;

  case CLOSE_NEW:
    assert find(store, p.flow) = NOWHERE "closed flow still in the table";
    assert exported[p.flow] + 1 = p.seq "flow count out of order";
    hand_off(p.flow, 1, false);
  endswitch;
  endalias;

  for n := 1 to DEPTH - 1 do
    pending[n] := pending[n + 1];
  endfor;
  undefine pending[DEPTH];
  in_flight := in_flight - 1;
end;

-- INSERT ENGINE

rule "engine takes a message"
  inbox_used > 0
==>
begin
  switch inbox[1].kind
  case CARRY_MESSAGE:
    assert engine.state = ENGINE_IDLE "carry for a busy engine";
    engine.state := ENGINE_READ;
    engine.target := inbox[1].target;
    engine.steps := 0;
    engine.waits := 0;
  case CLOSED_MESSAGE:
    assert engine.state != ENGINE_IDLE "carry closed at an idle engine";
    engine_stop();
  endswitch;
  for n := 1 to INBOX - 1 do
    inbox[n] := inbox[n + 1];
  endfor;
  undefine inbox[INBOX];
  inbox_used := inbox_used - 1;
end;

rule "engine reads a candidate"
  engine.state = ENGINE_READ & inbox_used = 0
==>
begin
  engine.victim := store[engine.target];
  engine.state := ENGINE_WRITE;
end;

-- A higher-priority write takes the slot, or the read data went stale.
rule "engine loses its slot"
  (engine.state = ENGINE_READ | engine.state = ENGINE_WRITE) & inbox_used = 0
==>
begin
  engine_wait();
end;

rule "engine writes or swaps"
  engine.state = ENGINE_WRITE & inbox_used = 0 &
  store[engine.target] = engine.victim &
  !claimed_by_insert(engine.target) & !sweeper_holds(engine.target)
==>
var
  carried: entry;
  l: location;
begin
  carried := store[CARRY];
  l := engine.target;
  cover "engine moves a flow that has a packet in flight"
    claimed(l) | claimed(CARRY);
  store[l] := carried;
  relocate(carried.flow, CARRY, l);
  if engine.victim.valid then
    store[CARRY] := engine.victim;
    relocate(engine.victim.flow, l, CARRY);
    if engine.steps + 1 = DISPLACE_LIMIT then
      engine_give_up();
    else
      engine.steps := engine.steps + 1;
      engine.target := other_candidate(engine.victim.flow, l);
      engine.state := ENGINE_READ;
      undefine engine.victim;
    endif;
  else
    empty(CARRY);
    engine_stop();
  endif;
end;

-- Park in a free stash slot, or evict through join when the stash is full.
rule "engine parks the carry"
  engine.state = ENGINE_PARK & inbox_used = 0 &
  free_stash(store) != NOWHERE & !claimed_by_insert(free_stash(store))
==>
var
  s: location;
begin
  s := free_stash(store);
  store[s] := store[CARRY];
  relocate(store[CARRY].flow, CARRY, s);
  empty(CARRY);
  engine_stop();
end;

rule "engine evicts the carry"
  engine.state = ENGINE_PARK & inbox_used = 0 &
  free_stash(store) = NOWHERE & !claimed(CARRY)
==>
begin
  cover "engine evicts the carry" true;
  hand_off(store[CARRY].flow, store[CARRY].count, false);
  empty(CARRY);
  engine_stop();
end;

-- SWEEPER

ruleset idle: boolean do
rule "sweeper visits"
  sweeper.state = SWEEP_IDLE
==>
var
  l: location;
  f: flow_id;
begin
  l := sweeper.pointer;
  if !store[l].valid then
    sweeper_next();
  elsif idle then
    -- a flow with a packet in flight is not idle, and the entry is reserved first
    if !claimed(l) & join_free() > in_flight + 1 then
      join_reserved := true;
      sweeper.captured := store[l];
      sweeper.state := SWEEP_INVALIDATE;
    endif;
  elsif is_table(l) | engine.state != ENGINE_IDLE | inbox_used > 0 | displace_pending() then
    sweeper_next();
  else
    -- stash return, only into a free candidate
    f := store[l].flow;
    if !store[candidate(f, 0)].valid & !claimed(candidate(f, 0)) then
      sweeper.destination := candidate(f, 0);
    elsif !store[candidate(f, 1)].valid & !claimed(candidate(f, 1)) then
      sweeper.destination := candidate(f, 1);
    endif;
    if isundefined(sweeper.destination) then
      cover "stash entry stays, both candidates full" true;
      sweeper_next();
    else
      sweeper.captured := store[l];
      sweeper.state := SWEEP_RETURN;
    endif;
  endif;
end;
endruleset;

rule "sweeper loses its write slot"
  sweeper.state != SWEEP_IDLE
==>
begin
  sweeper_retry();
end;

rule "sweeper invalidates an idle flow"
  sweeper.state = SWEEP_INVALIDATE
==>
begin
  assert store[sweeper.pointer] = sweeper.captured & !claimed(sweeper.pointer) "pending invalidation overtaken";
  empty(sweeper.pointer);
  hand_off(sweeper.captured.flow, sweeper.captured.count, true);
  sweeper_next();
end;

-- A packet write to the entry since the read takes the slot, so the copy is never stale.
rule "sweeper returns a stash entry"
  sweeper.state = SWEEP_RETURN & store[sweeper.pointer] = sweeper.captured &
  !claimed_by_insert(sweeper.pointer) &
  !store[sweeper.destination].valid & !claimed_by_insert(sweeper.destination)
==>
begin
  store[sweeper.destination] := sweeper.captured;
  relocate(sweeper.captured.flow, sweeper.pointer, sweeper.destination);
  empty(sweeper.pointer);
  sweeper_next();
end;

-- JOIN

rule "export takes a record"
  join_used > 0
==>
begin
  join_used := join_used - 1;
end;

-- PROPERTIES

invariant "one location per flow"
  forall f: flow_id do
    forall p: place do
      forall q: place do
        (p != q & store[p].valid & store[q].valid) -> (store[p].flow != f | store[q].flow != f)
      end
    end
  end;

invariant "flows stay in their candidates"
  forall p: place do
    (is_table(p) & store[p].valid) ->
      (p = candidate(store[p].flow, 0) | p = candidate(store[p].flow, 1))
  end;

invariant "every packet counted once when no packet is in flight"
  in_flight = 0 ->
    forall f: flow_id do
      exported[f] + (find(store, f) = NOWHERE ? 0 : store[find(store, f)].count) = seen[f]
    end;

invariant "carry held exactly while the engine is busy"
  inbox_used = 0 -> (store[CARRY].valid = (engine.state != ENGINE_IDLE));

cover "three flows on one index pair, engine idle"
  (exists f: flow_id do store[candidate(f, 0)].valid & store[candidate(f, 1)].valid end) &
  store[STASH_FIRST].valid & engine.state = ENGINE_IDLE & inbox_used = 0;

liveness "the engine goes idle"
  engine.state = ENGINE_IDLE & inbox_used = 0;

liveness "everything drains"
  in_flight = 0 & engine.state = ENGINE_IDLE & inbox_used = 0 & sweeper.state = SWEEP_IDLE & join_used = 0;
