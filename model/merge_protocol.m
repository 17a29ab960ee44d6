-- SIZES

const
  WAYS: 2;
  KEYS: 3;
  WAITERS: 3;
  BAGS: 2;
  RETRIES: 2;
  SLOTS: 2;

type
  way_t: scalarset(WAYS);
  key_t: scalarset(KEYS);
  waiter_t: scalarset(WAITERS);
  bag_t: scalarset(BAGS);
  retry_t: scalarset(RETRIES);
  slot_t: scalarset(SLOTS);
  count_t: 0..WAITERS;
  queue_index_t: 0..SLOTS-1;
  queue_count_t: 0..SLOTS;

  entry_state_t: enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_CLOSED };
  retry_state_t: enum { RETRY_FREE, RETRY_WAITING, RETRY_READY };
  port_state_t: enum { PORT_IDLE, PORT_PENDING, PORT_DROP };

  entry_t: record
    state: entry_state_t;
    key: key_t;
    head: waiter_t;
    count: count_t;
  end;

  retry_entry_t: record
    state: retry_state_t;
    key: key_t;
    head: waiter_t;
    count: count_t;
  end;

  node_t: record
    used: boolean;
    next: waiter_t;
    bag: bag_t;
    key: key_t;          -- key the index asked for, not stored in hardware
  end;

  request_t: record
    busy: boolean;
    key: key_t;
  end;

  row_slot_t: record
    used: boolean;
    key: key_t;          -- row held in the slot
  end;

  ready_t: record
    slot: slot_t;
    head: waiter_t;
    count: count_t;
  end;

  bag_slot_t: record
    used: boolean;
    last_seen: boolean;
    outstanding: count_t;
    owed: array [key_t] of count_t;   -- rows accepted minus rows pooled
  end;

var
  entries: array [way_t] of entry_t;
  retries: array [retry_t] of retry_entry_t;
  nodes: array [waiter_t] of node_t;
  fabric: array [way_t] of request_t;
  row_slots: array [slot_t] of row_slot_t;

  port_state: port_state_t;
  port_tag: way_t;
  port_slot: slot_t;

  ready_queue: array [queue_index_t] of ready_t;
  ready_count: queue_count_t;

  drain_active: boolean;
  drain_slot: slot_t;
  drain_cursor: waiter_t;
  drain_remaining: count_t;

  bags: array [bag_t] of bag_slot_t;
  open_bag_valid: boolean;
  open_bag: bag_t;

-- HELPERS

function free_waiters(): count_t;
var n: count_t;
begin
  n := 0;
  for w: waiter_t do
    if !nodes[w].used then n := n + 1; endif;
  endfor;
  return n;
end;

function retry_free_exists(): boolean;
begin
  return exists r: retry_t do retries[r].state = RETRY_FREE endexists;
end;

function retry_ready_exists(): boolean;
begin
  return exists r: retry_t do retries[r].state = RETRY_READY endexists;
end;

procedure push_node(w: waiter_t; bag: bag_t; key: key_t; next_valid: boolean; next: waiter_t);
begin
  assert !nodes[w].used "push onto a waiter in use";
  nodes[w].used := true;
  nodes[w].bag := bag;
  nodes[w].key := key;
  if next_valid then
    nodes[w].next := next;
  else
    undefine nodes[w].next;
  endif;
end;

procedure free_entry(t: way_t);
begin
  entries[t].state := ENTRY_FREE;
  undefine entries[t].key;
  undefine entries[t].head;
  undefine entries[t].count;
end;

procedure free_retry(r: retry_t);
begin
  retries[r].state := RETRY_FREE;
  undefine retries[r].key;
  undefine retries[r].head;
  undefine retries[r].count;
end;

procedure allocate_entry(t: way_t; key: key_t; head: waiter_t; count: count_t);
begin
  if entries[t].state != ENTRY_FREE then
    error "allocation of an entry that is not free";
  endif;
  entries[t].state := ENTRY_OPEN;
  entries[t].key := key;
  entries[t].head := head;
  entries[t].count := count;

  -- request to the fabric
  if fabric[t].busy then
    error "tag reused while its read is outstanding";
  endif;
  fabric[t].busy := true;
  fabric[t].key := key;
end;

-- INDEX LOOKUP
-- One index is looked up atomically. New indices wait while a parked
-- index is ready to re-enter.

ruleset key: key_t; last: boolean; bag: bag_t; w: waiter_t do
rule "index"
  !nodes[w].used & retry_free_exists() & !retry_ready_exists() &
  (open_bag_valid ? open_bag = bag : !bags[bag].used)
==>
var
  hits: 0..WAYS;
  hit_way: way_t;
  joined: boolean;
  allocated: boolean;
  parked: boolean;
begin
  -- bag slot
  if !open_bag_valid then
    bags[bag].used := true;
    bags[bag].last_seen := false;
    bags[bag].outstanding := 0;
    for k: key_t do bags[bag].owed[k] := 0; endfor;
    open_bag_valid := true;
    open_bag := bag;
  endif;
  bags[bag].outstanding := bags[bag].outstanding + 1;
  bags[bag].owed[key] := bags[bag].owed[key] + 1;
  if last then
    bags[bag].last_seen := true;
    open_bag_valid := false;
    undefine open_bag;
  endif;

  -- compare both ways
  hits := 0;
  for t: way_t do
    if entries[t].state = ENTRY_OPEN & entries[t].key = key then
      hits := hits + 1;
      hit_way := t;
    endif;
  endfor;
  assert hits <= 1 "two open entries hold one key";

  -- merge
  joined := false;
  if hits = 1 then
    push_node(w, bag, key, true, entries[hit_way].head);
    entries[hit_way].head := w;
    entries[hit_way].count := entries[hit_way].count + 1;
    joined := true;
  endif;

  -- join a parked row
  for r: retry_t do
    if !joined & retries[r].state != RETRY_FREE & retries[r].key = key then
      push_node(w, bag, key, true, retries[r].head);
      retries[r].head := w;
      retries[r].count := retries[r].count + 1;
      joined := true;
    endif;
  endfor;
  -- allocate a free way
  allocated := joined;
  for t: way_t do
    if !allocated & entries[t].state = ENTRY_FREE then
      push_node(w, bag, key, false, w);
      allocate_entry(t, key, w, 1);
      allocated := true;
    endif;
  endfor;
  -- set full, park
  parked := allocated;
  for r: retry_t do
    if !parked & retries[r].state = RETRY_FREE then
      push_node(w, bag, key, false, w);
      retries[r].state := RETRY_WAITING;
      retries[r].key := key;
      retries[r].head := w;
      retries[r].count := 1;
      parked := true;
    endif;
  endfor;
  assert parked "no retry entry for a parked index";
end;
endruleset;

-- RETRY RE-ENTRY

ruleset r: retry_t do
rule "re-entry"
  retries[r].state = RETRY_READY
==>
var
  allocated: boolean;
begin
  for t: way_t do
    if entries[t].state = ENTRY_OPEN & entries[t].key = retries[r].key then
      error "re-entry hits an open entry";
    endif;
  endfor;

  allocated := false;
  for t: way_t do
    if !allocated & entries[t].state = ENTRY_FREE then
      allocate_entry(t, retries[r].key, retries[r].head, retries[r].count);
      allocated := true;
    endif;
  endfor;

  if allocated then
    free_retry(r);
  else
    retries[r].state := RETRY_WAITING;
  endif;
end;
endruleset;

-- RESPONSE PORT
-- A row holds the port from beat 0 to beat 3. Beats 1 and 2 change no
-- protocol state and are left out.

ruleset t: way_t; s: slot_t do
rule "response beat 0"
  port_state = PORT_IDLE & fabric[t].busy & !row_slots[s].used
==>
begin
  switch entries[t].state
  case ENTRY_OPEN:
    assert entries[t].key = fabric[t].key "response row differs from the entry key";
    entries[t].state := ENTRY_CLOSED;
    row_slots[s].used := true;
    row_slots[s].key := fabric[t].key;
    port_state := PORT_PENDING;
    port_tag := t;
    port_slot := s;
  else
    error "fabric returns a read for an entry that is not open";
  endswitch;
  fabric[t].busy := false;
  undefine fabric[t].key;
end;

rule "stale response beat 0"
  port_state = PORT_IDLE & !fabric[t].busy & !row_slots[s].used
==>
begin
  switch entries[t].state
  case ENTRY_OPEN:
    error "stale response taken as pending";
  else
    port_state := PORT_DROP;
    port_tag := t;
    undefine port_slot;
  endswitch;
end;
endruleset;

rule "response beat 3"
  port_state != PORT_IDLE
==>
begin
  if port_state = PORT_PENDING then
    if entries[port_tag].state != ENTRY_CLOSED then
      error "last beat for an entry that is not closed";
    endif;
    assert ready_count < SLOTS "ready queue overflow";
    ready_queue[ready_count].slot := port_slot;
    ready_queue[ready_count].head := entries[port_tag].head;
    ready_queue[ready_count].count := entries[port_tag].count;
    ready_count := ready_count + 1;
    free_entry(port_tag);

    -- wake parked rows of the set
    for r: retry_t do
      if retries[r].state = RETRY_WAITING then
        retries[r].state := RETRY_READY;
      endif;
    endfor;
  endif;
  port_state := PORT_IDLE;
  undefine port_tag;
  undefine port_slot;
end;

-- DRAIN

rule "drain pop"
  !drain_active & ready_count > 0
==>
begin
  drain_active := true;
  drain_slot := ready_queue[0].slot;
  drain_cursor := ready_queue[0].head;
  drain_remaining := ready_queue[0].count;
  for i: queue_index_t do
    if i < ready_count - 1 then
      ready_queue[i] := ready_queue[i + 1];
    endif;
  endfor;
  undefine ready_queue[ready_count - 1];
  ready_count := ready_count - 1;
end;

rule "drain node"
  drain_active
==>
var
  w: waiter_t;
  bag: bag_t;
  key: key_t;
begin
  w := drain_cursor;
  if !nodes[w].used then
    error "drain reads a free waiter";
  endif;
  bag := nodes[w].bag;
  key := row_slots[drain_slot].key;
  assert nodes[w].key = key "waiter drained to another row";
  assert bags[bag].used & bags[bag].owed[key] > 0 "row pooled into a bag that did not ask for it";
  bags[bag].owed[key] := bags[bag].owed[key] - 1;
  bags[bag].outstanding := bags[bag].outstanding - 1;

  drain_remaining := drain_remaining - 1;
  if drain_remaining > 0 then
    drain_cursor := nodes[w].next;
  else
    row_slots[drain_slot].used := false;
    undefine row_slots[drain_slot].key;
    drain_active := false;
    undefine drain_slot;
    undefine drain_cursor;
  endif;
  nodes[w].used := false;
  undefine nodes[w].next;
  undefine nodes[w].bag;
  undefine nodes[w].key;
end;

-- BAG OUTPUT

ruleset bag: bag_t do
rule "bag output"
  bags[bag].used & bags[bag].last_seen & bags[bag].outstanding = 0
==>
begin
  for k: key_t do
    assert bags[bag].owed[k] = 0 "bag output with a row missing";
  endfor;
  bags[bag].used := false;
  bags[bag].last_seen := false;
  undefine bags[bag].outstanding;
  undefine bags[bag].owed;
end;
endruleset;

-- RESET STATE

startstate "reset"
begin
  for t: way_t do
    free_entry(t);
    fabric[t].busy := false;
    undefine fabric[t].key;
  endfor;
  for r: retry_t do free_retry(r); endfor;
  for w: waiter_t do
    nodes[w].used := false;
    undefine nodes[w].next;
    undefine nodes[w].bag;
    undefine nodes[w].key;
  endfor;
  for s: slot_t do
    row_slots[s].used := false;
    undefine row_slots[s].key;
  endfor;
  port_state := PORT_IDLE;
  undefine port_tag;
  undefine port_slot;
  undefine ready_queue;
  ready_count := 0;
  drain_active := false;
  undefine drain_slot;
  undefine drain_cursor;
  undefine drain_remaining;
  for b: bag_t do
    bags[b].used := false;
    bags[b].last_seen := false;
    undefine bags[b].outstanding;
    undefine bags[b].owed;
  endfor;
  open_bag_valid := false;
  undefine open_bag;
end;

-- OWNERSHIP

invariant "one live entry per key"
  forall k: key_t do
    (forall t: way_t do
       (entries[t].state = ENTRY_OPEN & entries[t].key = k) ->
         (forall u: way_t do
            (u != t) -> !(entries[u].state = ENTRY_OPEN & entries[u].key = k)
          endforall) &
         (forall r: retry_t do
            !(retries[r].state != RETRY_FREE & retries[r].key = k)
          endforall)
     endforall) &
    (forall r: retry_t do
       (retries[r].state != RETRY_FREE & retries[r].key = k) ->
         (forall q: retry_t do
            (q != r) -> !(retries[q].state != RETRY_FREE & retries[q].key = k)
          endforall)
     endforall)
  endforall;

invariant "read outstanding exactly while the entry is open"
  forall t: way_t do
    fabric[t].busy = (entries[t].state = ENTRY_OPEN) &
    (fabric[t].busy -> fabric[t].key = entries[t].key)
  endforall;

-- DATA
-- Every waiter in use sits on exactly one list, and every list holds only
-- waiters of its own key.

function list_visits(w: waiter_t): count_t;
var
  n: count_t;
  cursor: waiter_t;
  remaining: count_t;
begin
  n := 0;

  for t: way_t do
    if entries[t].state != ENTRY_FREE then
      cursor := entries[t].head;
      remaining := entries[t].count;
      while remaining > 0 do
        if !nodes[cursor].used | nodes[cursor].key != entries[t].key then return WAITERS; endif;
        if cursor = w then n := n + 1; endif;
        remaining := remaining - 1;
        if remaining > 0 then cursor := nodes[cursor].next; endif;
      endwhile;
    endif;
  endfor;

  for r: retry_t do
    if retries[r].state != RETRY_FREE then
      cursor := retries[r].head;
      remaining := retries[r].count;
      while remaining > 0 do
        if !nodes[cursor].used | nodes[cursor].key != retries[r].key then return WAITERS; endif;
        if cursor = w then n := n + 1; endif;
        remaining := remaining - 1;
        if remaining > 0 then cursor := nodes[cursor].next; endif;
      endwhile;
    endif;
  endfor;

  for i: queue_index_t do
    if i < ready_count then
      cursor := ready_queue[i].head;
      remaining := ready_queue[i].count;
      while remaining > 0 do
        if !nodes[cursor].used | nodes[cursor].key != row_slots[ready_queue[i].slot].key then return WAITERS; endif;
        if cursor = w then n := n + 1; endif;
        remaining := remaining - 1;
        if remaining > 0 then cursor := nodes[cursor].next; endif;
      endwhile;
    endif;
  endfor;

  if drain_active then
    cursor := drain_cursor;
    remaining := drain_remaining;
    while remaining > 0 do
      if !nodes[cursor].used | nodes[cursor].key != row_slots[drain_slot].key then return WAITERS; endif;
      if cursor = w then n := n + 1; endif;
      remaining := remaining - 1;
      if remaining > 0 then cursor := nodes[cursor].next; endif;
    endwhile;
  endif;

  return n;
end;

invariant "every waiter on exactly one list"
  forall w: waiter_t do
    list_visits(w) = (nodes[w].used ? 1 : 0)
  endforall;

function waiters_of(b: bag_t; k: key_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: waiter_t do
    if nodes[w].used & nodes[w].bag = b & nodes[w].key = k then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "outstanding count matches waiters"
  forall b: bag_t do
    bags[b].used ->
      (forall k: key_t do
         bags[b].owed[k] =
           waiters_of(b, k)
       endforall)
  endforall;

-- DEADLOCK
-- From every state the block can drain to idle once the index stream stops.

liveness "drains to idle"
  (forall t: way_t do entries[t].state = ENTRY_FREE endforall) &
  (forall r: retry_t do retries[r].state = RETRY_FREE endforall) &
  (forall w: waiter_t do !nodes[w].used endforall) &
  (forall b: bag_t do !bags[b].used endforall) &
  port_state = PORT_IDLE & ready_count = 0 & !drain_active;
