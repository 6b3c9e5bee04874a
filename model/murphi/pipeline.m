-- SIZES

const
  FLOWS: 4;
  INDEXES: 2;
  STASH_DEPTH: 1;
  PACKETS: 6;
  FINS: 1;
  JOIN_ENTRIES: 5;      -- join buffer, prefetch flops and queue together
  DISPLACE_LIMIT: 2;    -- eight in the design
  WAIT_LIMIT: 2;        -- eight frames in the design

  TABLE_SLOTS: 2 * INDEXES;
  STASH_FIRST: TABLE_SLOTS + 1;
  CARRY: TABLE_SLOTS + STASH_DEPTH + 1;
  NOWHERE: 0;
  TAGS: 5;              -- writes in one B slot: two pipeline, one sweeper, two engine

-- TYPES

type
  flow_id: scalarset(FLOWS);
  way_id: 0..1;
  index_id: 0..INDEXES - 1;
  count_t: 0..PACKETS;
  location: NOWHERE..CARRY;
  place: 1..CARRY;
  visit: 1..CARRY - 1;
  age_t: 0..6;
  credit_t: 0..JOIN_ENTRIES;

  entry: record
    valid: boolean;
    flow: flow_id;
    count: count_t;     -- packets in the record
  end;

  store_t: array [place] of entry;

  action_t: enum { UPDATE, CREATE, DISPLACE, EVICT, CLOSE, CLOSE_NEW };

  packet: record
    busy: boolean;
    flow: flow_id;
    seq: count_t;       -- position in its flow, from one
    fin: boolean;
    action: action_t;   -- decided at cycle 4
    target: location;
    count: count_t;     -- record after this packet
    occupant: entry;    -- way 0 entry taken out by a displacement or eviction
  end;

  tag: record
    flow: flow_id;
    source: location;
    destination: location;
    count: count_t;
  end;

  tag_list: record
    size: 0..TAGS;
    item: array [1..TAGS] of tag;
  end;

  engine_state: enum { ENGINE_IDLE, ENGINE_READ, ENGINE_WRITE, ENGINE_PARK };
  sweeper_state: enum { SWEEP_IDLE, SWEEP_INVALIDATE, SWEEP_RETURN };

-- STATE

var
  phase: 0..1;          -- free-running slot phase, 0 is a B slot
  ready: boolean;       -- desc_ready flop, high only in A-slot cycles
  pipe: array [age_t] of packet;
  store: store_t;       -- ways, stash slots, carry

  engine: record
    state: engine_state;
    target: location;
    victim: entry;      -- read data of the target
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

function table_slot(w: way_id; i: index_id): location;
begin
  return w * INDEXES + i + 1;
end;

function candidate(f: flow_id; w: way_id): location;
begin
  if w = 0 then
    return table_slot(0, h0(f));
  else
    return table_slot(1, h1(f));
  endif;
end;

function is_table(l: location): boolean;
begin
  return l >= 1 & l <= TABLE_SLOTS;
end;

function is_stash(l: location): boolean;
begin
  return l >= STASH_FIRST & l < CARRY;
end;

function way_of(l: location): way_id;
begin
  return (l - 1) / INDEXES;
end;

-- other way's index, as kept in the key entry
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

function in_flight(): 0..7;
var n: 0..7;
begin
  n := 0;
  for a: age_t do
    if pipe[a].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function join_free(): credit_t;
begin
  if join_reserved then
    return JOIN_ENTRIES - join_used - 1;
  else
    return JOIN_ENTRIES - join_used;
  endif;
end;

-- TAGS

procedure add_tag(var tags: tag_list; f: flow_id; source: location; destination: location; c: count_t);
begin
  tags.size := tags.size + 1;
  tags.item[tags.size].flow := f;
  tags.item[tags.size].source := source;
  tags.item[tags.size].destination := destination;
  tags.item[tags.size].count := c;
end;

-- Sources are cleared first, since a swap empties and fills one slot in the same write.
-- The loops run to TAGS because rumur counts down when the upper bound is below the lower.
procedure apply_tags(var view: store_t; tags: tag_list);
begin
  for n := 1 to TAGS do
    if n <= tags.size & tags.item[n].source != NOWHERE then
      view[tags.item[n].source].valid := false;
      undefine view[tags.item[n].source].flow;
      undefine view[tags.item[n].source].count;
    endif;
  endfor;
  for n := 1 to TAGS do
    if n <= tags.size & tags.item[n].destination != NOWHERE then
      view[tags.item[n].destination].valid := true;
      view[tags.item[n].destination].flow := tags.item[n].flow;
      view[tags.item[n].destination].count := tags.item[n].count;
    endif;
  endfor;
end;

-- JOIN

procedure hand_off(f: flow_id; c: count_t; reserved: boolean);
begin
  if reserved then
    assert join_reserved "sweeper hand-off without a reserved entry";
    join_reserved := false;
  endif;
  assert join_free() > 0 | reserved "join refuses a hand-off";
  join_used := join_used + 1;
  cover "hand-off takes the last free entry" join_used = JOIN_ENTRIES;
  exported[f] := exported[f] + c;
end;

-- UNITS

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

procedure sweeper_advance();
begin
  sweeper.pointer := (sweeper.pointer % (CARRY - 1)) + 1;
end;

-- START

startstate
begin
  phase := 0;
  ready := false;
  for a: age_t do
    undefine pipe[a];
    pipe[a].busy := false;
  endfor;
  for p: place do
    undefine store[p];
    store[p].valid := false;
  endfor;
  engine_stop();
  sweeper.state := SWEEP_IDLE;
  sweeper.pointer := 1;
  undefine sweeper.captured;
  undefine sweeper.destination;
  join_used := 0;
  join_reserved := false;
  for f: flow_id do
    seen[f] := 0;
    exported[f] := 0;
  endfor;
  accepted := 0;
  fins := 0;
end;

-- CLOCK

procedure advance();
begin
  for a := 6 to 1 by -1 do
    pipe[a] := pipe[a - 1];
  endfor;
  undefine pipe[0];
  pipe[0].busy := false;
end;

-- A slot: the lookup read at h0 and h1. Nothing else touches the macros and
-- nothing is written, so the read data seen at cycle 4 is the table at cycle 4.
procedure a_slot();
begin
  advance();
  phase := 0;
  ready := false;
end;

-- One firing is one core cycle. A descriptor is taken in an A-slot cycle and is
-- at cycle 0 in the next one, so A slots fall on odd cycles of every packet.
rule "A slot"
  phase = 1
==>
begin
  a_slot();
end;

ruleset flow: flow_id; fin: boolean do
rule "A slot, descriptor accepted"
  phase = 1 & ready & accepted < PACKETS & (!fin | fins < FINS)
==>
begin
  a_slot();
  seen[flow] := seen[flow] + 1;
  accepted := accepted + 1;
  pipe[0].busy := true;
  pipe[0].flow := flow;
  pipe[0].seq := seen[flow];
  pipe[0].fin := fin;
  if fin then
    fins := fins + 1;
  endif;
end;
endruleset;

-- Inputs of a B slot: rec_ready, the sweeper timer and the idle test. The queue
-- is drained in B slots only, which still reaches every fill level.
ruleset drain: boolean; sweep: boolean; idle: boolean do
rule "B slot"
  phase = 0 &
  (!drain | join_used > 0) &
  (!sweep | sweeper.state = SWEEP_IDLE) &
  (!idle | sweep)
==>
var
  start: store_t;
  view: store_t;
  tags: tag_list;
  way_busy: array [way_id] of boolean;
  stash_busy: boolean;
  carry_busy: boolean;
  join_busy: boolean;
  access: array [way_id] of 0..3;
  carried: entry;
  l: location;
  s: location;
  hit: location;
  f: flow_id;
  started: boolean;
begin
  start := store;
  started := false;
  undefine tags;
  tags.size := 0;
  for w: way_id do
    way_busy[w] := false;
    access[w] := 0;
  endfor;
  stash_busy := false;
  carry_busy := false;
  join_busy := false;

  -- B slot, first: the pipeline write of cycle 6
  alias p: pipe[6] do
  if p.busy then
    switch p.action
    case UPDATE, CLOSE:
      assert store[p.target].valid & store[p.target].flow = p.flow "write lands on another flow";
      assert store[p.target].count + 1 = p.count "update lost or doubled";
      assert exported[p.flow] + p.count = p.seq "flow count out of order";
      if is_table(p.target) then
        way_busy[way_of(p.target)] := true;
      elsif is_stash(p.target) then
        stash_busy := true;
      else
        carry_busy := true;
      endif;
      if p.action = UPDATE then
        add_tag(tags, p.flow, p.target, p.target, p.count);
      else
        add_tag(tags, p.flow, p.target, NOWHERE, p.count);
        join_busy := true;
        hand_off(p.flow, p.count, false);
        if p.target = CARRY then
          -- a closed carry ends the insert, whatever step the engine is in
          cover "FIN of the carried flow during a displacement" engine.state != ENGINE_PARK;
          engine_stop();
        endif;
      endif;

    case CREATE:
      assert !store[p.target].valid "create overwrites a slot";
      assert find(store, p.flow) = NOWHERE "flow created twice";
      assert exported[p.flow] + 1 = p.seq "flow count out of order";
      if is_table(p.target) then
        way_busy[way_of(p.target)] := true;
      else
        stash_busy := true;
      endif;
      add_tag(tags, p.flow, NOWHERE, p.target, 1);

    case DISPLACE, EVICT:
      assert store[p.target] = p.occupant & p.occupant.valid "displaced occupant changed";
      assert find(store, p.flow) = NOWHERE "flow created twice";
      assert exported[p.flow] + 1 = p.seq "flow count out of order";
      way_busy[0] := true;
      add_tag(tags, p.flow, NOWHERE, p.target, 1);
      if p.action = DISPLACE then
        assert engine.state = ENGINE_IDLE "carry handed to a busy engine";
        carry_busy := true;
        add_tag(tags, p.occupant.flow, p.target, CARRY, p.occupant.count);
        started := true;
        engine.state := ENGINE_READ;
        engine.target := other_candidate(p.occupant.flow, p.target);
        engine.steps := 0;
        engine.waits := 0;
      else
        join_busy := true;
        add_tag(tags, p.occupant.flow, p.target, NOWHERE, p.occupant.count);
        hand_off(p.occupant.flow, p.occupant.count, false);
      endif;

    case CLOSE_NEW:
      assert find(store, p.flow) = NOWHERE "closed flow still in the table";
      assert exported[p.flow] + 1 = p.seq "flow count out of order";
      join_busy := true;
      hand_off(p.flow, 1, false);
    endswitch;
  endif;
  endalias;

  for w: way_id do
    if way_busy[w] then
      access[w] := access[w] + 1;
    endif;
  endfor;

  -- B slot, second: sweeper
  switch sweeper.state
  case SWEEP_INVALIDATE:
    l := sweeper.pointer;
    if !join_busy & ((is_table(l) & !way_busy[way_of(l)]) | (is_stash(l) & !stash_busy)) then
      assert store[l] = sweeper.captured "sweeper read data stale";
      cover "sweeper invalidates the flow of a packet at cycle 4"
        pipe[4].busy & pipe[4].flow = sweeper.captured.flow;
      if is_table(l) then
        way_busy[way_of(l)] := true;
        access[way_of(l)] := access[way_of(l)] + 1;
      else
        stash_busy := true;
      endif;
      join_busy := true;
      add_tag(tags, sweeper.captured.flow, l, NOWHERE, sweeper.captured.count);
      hand_off(sweeper.captured.flow, sweeper.captured.count, true);
      sweeper_advance();
    else
      -- lost the slot to the pipeline: drop the step and retry it later
      cover "sweeper invalidation loses its slot to a packet of the flow"
        pipe[6].busy & pipe[6].flow = sweeper.captured.flow;
      join_reserved := false;
    endif;
    sweeper.state := SWEEP_IDLE;
    undefine sweeper.captured;

  case SWEEP_RETURN:
    l := sweeper.pointer;
    if !way_busy[way_of(sweeper.destination)] & !stash_busy then
      assert store[l] = sweeper.captured "sweeper read data stale";
      assert !store[sweeper.destination].valid "stash return displaces a flow";
      way_busy[way_of(sweeper.destination)] := true;
      access[way_of(sweeper.destination)] := access[way_of(sweeper.destination)] + 1;
      stash_busy := true;
      add_tag(tags, sweeper.captured.flow, l, sweeper.destination, sweeper.captured.count);
      sweeper_advance();
    endif;
    sweeper.state := SWEEP_IDLE;
    undefine sweeper.captured;
    undefine sweeper.destination;

  case SWEEP_IDLE:
    if sweep then
      l := sweeper.pointer;
      if is_table(l) then
        if !way_busy[way_of(l)] then
          way_busy[way_of(l)] := true;
          access[way_of(l)] := access[way_of(l)] + 1;
          if !store[l].valid | !idle then
            sweeper_advance();
          elsif join_free() > in_flight() - (pipe[6].busy ? 1 : 0) + 1 then
            join_reserved := true;
            sweeper.captured := store[l];
            sweeper.state := SWEEP_INVALIDATE;
          endif;
        endif;
      elsif !stash_busy then
        if !store[l].valid then
          sweeper_advance();
        elsif idle then
          if join_free() > in_flight() - (pipe[6].busy ? 1 : 0) + 1 then
            join_reserved := true;
            sweeper.captured := store[l];
            sweeper.state := SWEEP_INVALIDATE;
          endif;
        elsif engine.state != ENGINE_IDLE then
          sweeper_advance();
        elsif !way_busy[0] & !way_busy[1] then
          -- read both candidates, move only into a free one
          f := store[l].flow;
          for w: way_id do
            way_busy[w] := true;
            access[w] := access[w] + 1;
          endfor;
          if !store[candidate(f, 0)].valid then
            sweeper.destination := candidate(f, 0);
          elsif !store[candidate(f, 1)].valid then
            sweeper.destination := candidate(f, 1);
          else
            sweeper.destination := NOWHERE;
          endif;
          if sweeper.destination = NOWHERE then
            cover "stash entry stays, both candidates full" engine.state = ENGINE_IDLE;
            undefine sweeper.destination;
            sweeper_advance();
          else
            sweeper.captured := store[l];
            sweeper.state := SWEEP_RETURN;
          endif;
        endif;
      endif;
    endif;
  endswitch;

  -- B slot, last: insert engine, which starts in the slot after it takes the carry
  carried := store[CARRY];
  switch (started ? ENGINE_IDLE : engine.state)
  case ENGINE_READ:
    if !way_busy[way_of(engine.target)] then
      cover "carried flow packet at cycle 4 while the engine reads"
        pipe[4].busy & pipe[4].flow = carried.flow;
      cover "carried flow packet writes while the engine reads"
        pipe[6].busy & pipe[6].flow = carried.flow;
      way_busy[way_of(engine.target)] := true;
      access[way_of(engine.target)] := access[way_of(engine.target)] + 1;
      engine.victim := store[engine.target];
      engine.state := ENGINE_WRITE;
    elsif engine.waits + 1 = WAIT_LIMIT then
      engine_give_up();
    else
      engine.waits := engine.waits + 1;
    endif;

  case ENGINE_WRITE:
    if !way_busy[way_of(engine.target)] & !carry_busy then
      assert store[engine.target] = engine.victim "engine read data stale";
      cover "carried flow packet at cycle 4 while the engine moves the carry"
        pipe[4].busy & pipe[4].flow = carried.flow;
      cover "victim packet at cycle 4 while the engine swaps it into the carry"
        pipe[4].busy & engine.victim.valid & pipe[4].flow = engine.victim.flow;
      way_busy[way_of(engine.target)] := true;
      access[way_of(engine.target)] := access[way_of(engine.target)] + 1;
      carry_busy := true;
      add_tag(tags, carried.flow, CARRY, engine.target, carried.count);
      if engine.victim.valid then
        add_tag(tags, engine.victim.flow, engine.target, CARRY, engine.victim.count);
        if engine.steps + 1 = DISPLACE_LIMIT then
          engine_give_up();
        else
          engine.steps := engine.steps + 1;
          engine.target := other_candidate(engine.victim.flow, engine.target);
          engine.state := ENGINE_READ;
          undefine engine.victim;
        endif;
      else
        engine_stop();
      endif;
    else
      -- lost the slot: the read data may be stale, so read again
      cover "carried flow packet writes while the engine wants to move the carry"
        pipe[6].busy & pipe[6].flow = carried.flow & carry_busy;
      if engine.waits + 1 = WAIT_LIMIT then
        engine_give_up();
      else
        engine.waits := engine.waits + 1;
        engine.state := ENGINE_READ;
        undefine engine.victim;
      endif;
    endif;

  case ENGINE_PARK:
    s := free_stash(store);
    if s != NOWHERE then
      if !stash_busy & !carry_busy then
        cover "carried flow packet at cycle 4 while the engine parks"
          pipe[4].busy & pipe[4].flow = carried.flow;
        stash_busy := true;
        carry_busy := true;
        add_tag(tags, carried.flow, CARRY, s, carried.count);
        engine_stop();
      endif;
    elsif !join_busy & !carry_busy then
      cover "carried flow packet at cycle 4 while the engine evicts"
        pipe[4].busy & pipe[4].flow = carried.flow;
      join_busy := true;
      carry_busy := true;
      add_tag(tags, carried.flow, CARRY, NOWHERE, carried.count);
      hand_off(carried.flow, carried.count, false);
      engine_stop();
    endif;

  case ENGINE_IDLE:
  endswitch;

  apply_tags(store, tags);

  -- cycle 4: compare against read data, stash, carry and this slot's tags
  alias p: pipe[4] do
  if p.busy then
    view := start;
    apply_tags(view, tags);
    hit := find(view, p.flow);
    assert hit = find(store, p.flow) "tracker misses the flow";

    cover "packet two cycles behind a create in a free slot"
      pipe[6].busy & pipe[6].flow = p.flow & pipe[6].action = CREATE & is_table(pipe[6].target);
    cover "packet two cycles behind a create in the stash"
      pipe[6].busy & pipe[6].flow = p.flow & pipe[6].action = CREATE & is_stash(pipe[6].target);
    cover "packet two cycles behind a create by displacement"
      pipe[6].busy & pipe[6].flow = p.flow & pipe[6].action = DISPLACE;
    cover "packet two cycles behind the displacement of its flow"
      pipe[6].busy & pipe[6].action = DISPLACE & pipe[6].occupant.flow = p.flow;

    if hit != NOWHERE then
      p.target := hit;
      p.count := view[hit].count + 1;
      p.action := (p.fin ? CLOSE : UPDATE);
    else
      p.count := 1;
      if p.fin then
        p.action := CLOSE_NEW;
      elsif !view[candidate(p.flow, 0)].valid then
        p.action := CREATE;
        p.target := candidate(p.flow, 0);
      elsif !view[candidate(p.flow, 1)].valid then
        p.action := CREATE;
        p.target := candidate(p.flow, 1);
      elsif engine.state = ENGINE_IDLE then
        p.action := DISPLACE;
        p.target := candidate(p.flow, 0);
        p.occupant := view[p.target];
      elsif free_stash(view) != NOWHERE then
        p.action := CREATE;
        p.target := free_stash(view);
      else
        p.action := EVICT;
        p.target := candidate(p.flow, 0);
        p.occupant := view[p.target];
      endif;
    endif;
  endif;
  endalias;

  -- one access per macro and cycle
  for w: way_id do
    assert access[w] <= 1 "two accesses on one macro in a cycle";
  endfor;

  -- export
  if drain then
    join_used := join_used - 1;
  endif;

  -- credit for the next accept cycle: packets in flight, the next one, one eviction
  advance();
  phase := 1;
  ready := join_free() >= in_flight() + 2;
  cover "credit holds desc_ready low" !ready & accepted < PACKETS;
end;
endruleset;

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

invariant "every packet counted once when the pipeline is empty"
  (forall a: age_t do !pipe[a].busy end) ->
    forall f: flow_id do
      exported[f] + (find(store, f) = NOWHERE ? 0 : store[find(store, f)].count) = seen[f]
    end;

invariant "engine busy exactly while it holds the carry"
  (engine.state = ENGINE_IDLE) = !store[CARRY].valid;

cover "three flows on one index pair, engine idle"
  (exists f: flow_id do store[candidate(f, 0)].valid & store[candidate(f, 1)].valid end) &
  store[STASH_FIRST].valid & engine.state = ENGINE_IDLE;

liveness "the engine goes idle"
  engine.state = ENGINE_IDLE;

liveness "the block drains"
  engine.state = ENGINE_IDLE & sweeper.state = SWEEP_IDLE & join_used = 0 &
  forall a: age_t do !pipe[a].busy end;
