-- SIZES

const
  WAYS: 2;
  KEYS: 3;
  WAITERS: 3;
  BAGS: 2;
  RETRIES: 2;
  SLOTS: 2;
  REQUEST_PLACES: 3;

type
  way_t: 0..WAYS-1;
  key_t: scalarset(KEYS);
  waiter_t: 0..WAITERS-1;
  bag_t: 0..BAGS-1;
  retry_t: 0..RETRIES-1;
  place_t: 0..RETRIES-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..WAITERS;
  bag_count_t: 0..WAITERS+1;   -- waiters in use and the index in L0
  beat_t: 1..3;
  ready_index_t: 0..SLOTS-1;
  ready_count_t: 0..SLOTS;
  request_index_t: 0..REQUEST_PLACES-1;
  request_count_t: 0..REQUEST_PLACES;
  response_choice_t: 0..WAYS;

  retry_state_t: enum { RETRY_FREE, RETRY_WAITING, RETRY_READY, RETRY_IN_FLIGHT };

  lookup_word_t: record
    key: key_t;
    head: waiter_t;
    count: count_t;
  end;

  drain_word_t: record
    head: waiter_t;
    count: count_t;
  end;

  table_write_t: record
    valid: boolean;
    way: way_t;
    word: lookup_word_t;
  end;

  stage_t: record
    valid: boolean;
    reentry: boolean;
    retry: retry_t;
    key: key_t;
    bag: bag_t;
  end;

  retry_entry_t: record
    state: retry_state_t;
    key: key_t;
    head: waiter_t;
    count: count_t;
    place: place_t;      -- older live entries of the set
    sequence: place_t;   -- park order among live entries, not stored in hardware
  end;

  node_t: record
    used: boolean;
    next: waiter_t;
    bag: bag_t;
    key: key_t;          -- key the index asked for, not stored in hardware
  end;

  request_t: record
    tag: way_t;
    key: key_t;
  end;

  fabric_read_t: record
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
    outstanding: bag_count_t;
    owed: array [key_t] of bag_count_t;   -- rows accepted minus rows pooled
  end;

var
  -- lookup pipeline
  stage0: stage_t;
  stage1: stage_t;
  stage2: stage_t;

  -- merge table, one set
  valid: array [way_t] of boolean;
  closed: array [way_t] of boolean;
  lookup_memory: array [way_t] of lookup_word_t;
  lookup_read: array [way_t] of lookup_word_t;
  lookup_read_corrupt: array [way_t] of boolean;
  drain_memory: array [way_t] of drain_word_t;
  drain_read: drain_word_t;
  drain_read_corrupt: boolean;
  write_1: table_write_t;      -- L2 write of the previous cycle
  write_2: table_write_t;      -- L2 write two cycles ago

  retries: array [retry_t] of retry_entry_t;
  park_sequence: 0..RETRIES;   -- next park sequence number, not stored in hardware
  nodes: array [waiter_t] of node_t;

  -- request side
  request_queue: array [request_index_t] of request_t;
  request_count: request_count_t;
  fabric: array [way_t] of fabric_read_t;

  -- response side
  response_active: boolean;
  response_beat: beat_t;
  response_tag: way_t;
  response_slot: slot_t;
  free_valid: boolean;         -- last beat seen in the previous cycle
  free_way: way_t;
  free_slot: slot_t;
  row_slots: array [slot_t] of row_slot_t;
  ready_queue: array [ready_index_t] of ready_t;
  ready_count: ready_count_t;

  -- drain
  drain_active: boolean;
  drain_slot: slot_t;
  drain_cursor: waiter_t;
  drain_remaining: count_t;

  -- bag table
  bags: array [bag_t] of bag_slot_t;
  open_bag_valid: boolean;
  open_bag: bag_t;

-- HELPERS

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.reentry;
  undefine stage.retry;
  undefine stage.key;
  undefine stage.bag;
end;

procedure free_retry(r: retry_t);
begin
  retries[r].state := RETRY_FREE;
  undefine retries[r].key;
  undefine retries[r].head;
  undefine retries[r].count;
  undefine retries[r].place;
  undefine retries[r].sequence;
end;

-- A leaving entry closes the gap in the park order behind it.
procedure release_retry(r: retry_t);
begin
  for s: retry_t do
    if s != r & retries[s].state != RETRY_FREE & retries[s].sequence > retries[r].sequence then
      retries[s].sequence := retries[s].sequence - 1;
    endif;
  endfor;
  park_sequence := park_sequence - 1;
  free_retry(r);
end;

function uses_waiter(stage: stage_t): 0..1;
begin
  return (stage.valid & !stage.reentry) ? 1 : 0;
end;

function uses_request(stage: stage_t): 0..1;
begin
  return stage.valid ? 1 : 0;
end;

-- Lookup word of way w as seen at L2: the two previous L2 writes are
-- forwarded over the macro output.
function l2_word(w: way_t): lookup_word_t;
begin
  if write_1.valid & write_1.way = w then
    return write_1.word;
  endif;
  if write_2.valid & write_2.way = w then
    return write_2.word;
  endif;
  if lookup_read_corrupt[w] then
    error "L2 uses a lookup word read in the cycle it was written";
  endif;
  return lookup_read[w];
end;

-- ONE CLOCK CYCLE

procedure clock(present: boolean; key: key_t; last: boolean; response: response_choice_t);
var
  free_waiters: count_t;
  free_requests: request_count_t;
  free_retries: 0..RETRIES;
  reserved_waiters: 0..2;
  reserved_requests: 0..2;

  close_now: boolean;
  close_way: way_t;
  drain_read_now: boolean;
  drain_read_way: way_t;
  drain_read_slot: slot_t;
  ready_at_start: array [retry_t] of boolean;
  first_at_start: array [retry_t] of boolean;
  valid_at_start: array [way_t] of boolean;
  row_tag: way_t;
  new_slot: slot_t;
  slot_found: boolean;

  effective_valid: array [way_t] of boolean;
  effective_open: array [way_t] of boolean;
  word: lookup_word_t;
  hits: 0..WAYS;
  hit_way: way_t;
  retry_match: boolean;
  match_retry: retry_t;
  way_found: boolean;
  alloc_way: way_t;
  retry_found: boolean;
  new_retry: retry_t;
  park_place: place_t;
  table_write: table_write_t;
  request_push: boolean;
  request: request_t;

  waiter_found: boolean;
  new_waiter: waiter_t;
  drain_yield: boolean;
  drained: waiter_t;
  bag: bag_t;
  row_key: key_t;

  lookup_old: array [way_t] of lookup_word_t;
  drain_old: drain_word_t;
  admit_reentry: boolean;
  admit_retry: retry_t;
  admit_new: boolean;
  stage0_moves: boolean;
  bag_ok: boolean;
  index_bag: bag_t;
begin
  -- RESOURCE COUNTS FROM FLOPS
  free_waiters := 0;
  for w: waiter_t do
    if !nodes[w].used then free_waiters := free_waiters + 1; endif;
  endfor;
  free_requests := REQUEST_PLACES - request_count;
  free_retries := 0;
  for r: retry_t do
    if retries[r].state = RETRY_FREE then free_retries := free_retries + 1; endif;
  endfor;
  reserved_waiters := uses_waiter(stage1) + uses_waiter(stage2);
  reserved_requests := uses_request(stage1) + uses_request(stage2);

  for w: way_t do
    lookup_old[w] := lookup_memory[w];
    valid_at_start[w] := valid[w];
  endfor;
  for r: retry_t do
    ready_at_start[r] := retries[r].state = RETRY_READY;
    first_at_start[r] := retries[r].state != RETRY_FREE & retries[r].place = 0;
  endfor;

  -- FINISHED BAGS
  for b: bag_t do
    if bags[b].used & bags[b].last_seen & bags[b].outstanding = 0 then
      for k: key_t do
        assert bags[b].owed[k] = 0 "bag output with a row missing";
      endfor;
      bags[b].used := false;
      bags[b].last_seen := false;
      undefine bags[b].outstanding;
      undefine bags[b].owed;
    endif;
  endfor;

  -- RESPONSE INGRESS
  close_now := false;
  drain_read_now := false;

  if response_active then
    if response_beat = 3 then
      drain_read_now := true;
      drain_read_way := response_tag;
      drain_read_slot := response_slot;
      response_active := false;
      undefine response_beat;
      undefine response_tag;
      undefine response_slot;
    else
      response_beat := response_beat + 1;
    endif;
  elsif response > 0 then
    row_tag := response - 1;
    slot_found := false;
    for s: slot_t do
      if !slot_found & !row_slots[s].used then
        slot_found := true;
        new_slot := s;
      endif;
    endfor;

    if slot_found & fabric[row_tag].busy then
      response_active := true;
      response_beat := 1;
      response_tag := row_tag;
      if !(valid[row_tag] & !closed[row_tag]) then
        error "fabric returns a read for an entry that is not pending";
      endif;
      assert lookup_memory[row_tag].key = fabric[row_tag].key "fabric row differs from the entry key";
      close_now := true;
      close_way := row_tag;
      response_slot := new_slot;
      row_slots[new_slot].used := true;
      row_slots[new_slot].key := fabric[row_tag].key;
      fabric[row_tag].busy := false;
      undefine fabric[row_tag].key;
    endif;
  endif;

  -- L2 VIEW OF VALID AND CLOSED
  for w: way_t do
    effective_valid[w] := valid[w] & !(free_valid & free_way = w);
    effective_open[w] := effective_valid[w] & !closed[w] & !(close_now & close_way = w);
  endfor;

  -- L2
  table_write.valid := false;
  undefine table_write.way;
  undefine table_write.word;
  request_push := false;
  drain_yield := false;
  waiter_found := false;

  if stage2.valid then
    hits := 0;
    for w: way_t do
      if effective_open[w] then
        word := l2_word(w);
        if word.key = stage2.key then
          hits := hits + 1;
          hit_way := w;
        endif;
      endif;
    endfor;
    assert hits <= 1 "two open entries hold one key";

    retry_match := false;
    for r: retry_t do
      if !retry_match & retries[r].state != RETRY_FREE & retries[r].key = stage2.key &
         !(stage2.reentry & stage2.retry = r) then
        retry_match := true;
        match_retry := r;
      endif;
    endfor;

    way_found := false;
    for w: way_t do
      if !way_found & !effective_valid[w] then
        way_found := true;
        alloc_way := w;
      endif;
    endfor;

    if stage2.reentry then
      -- RE-ENTRY
      assert retries[stage2.retry].state = RETRY_IN_FLIGHT "re-entry of a retry entry not in flight";
      assert hits = 0 "re-entry hits an open entry";
      assert !retry_match "two retry entries hold one key";
      if way_found then
        assert !exists r: retry_t do
                  r != stage2.retry & retries[r].state != RETRY_FREE &
                  retries[r].sequence < retries[stage2.retry].sequence
                endexists "re-entry takes a way ahead of an older retry entry";
        table_write.valid := true;
        table_write.way := alloc_way;
        table_write.word.key := stage2.key;
        table_write.word.head := retries[stage2.retry].head;
        table_write.word.count := retries[stage2.retry].count;
        request_push := true;

        -- move up one place
        for r: retry_t do
          if r != stage2.retry & retries[r].state != RETRY_FREE then
            retries[r].place := retries[r].place - 1;
          endif;
        endfor;
        release_retry(stage2.retry);
      else
        retries[stage2.retry].state := RETRY_WAITING;
      endif;
    else
      -- WAITER CHOICE, avoiding the bank the drain reads
      for w: waiter_t do
        if !waiter_found & !nodes[w].used & !(drain_active & w % 2 = drain_cursor % 2) then
          waiter_found := true;
          new_waiter := w;
        endif;
      endfor;
      if !waiter_found then
        for w: waiter_t do
          if !waiter_found & !nodes[w].used then
            waiter_found := true;
            new_waiter := w;
            drain_yield := drain_active;
          endif;
        endfor;
      endif;
      assert waiter_found "no free waiter at L2";

      nodes[new_waiter].used := true;
      nodes[new_waiter].bag := stage2.bag;
      nodes[new_waiter].key := stage2.key;
      undefine nodes[new_waiter].next;

      if hits = 1 then
        -- merge
        word := l2_word(hit_way);
        nodes[new_waiter].next := word.head;
        table_write.valid := true;
        table_write.way := hit_way;
        table_write.word.key := word.key;
        table_write.word.head := new_waiter;
        table_write.word.count := word.count + 1;
      elsif retry_match then
        -- join the parked row
        nodes[new_waiter].next := retries[match_retry].head;
        retries[match_retry].head := new_waiter;
        retries[match_retry].count := retries[match_retry].count + 1;
      elsif way_found then
        -- allocate
        table_write.valid := true;
        table_write.way := alloc_way;
        table_write.word.key := stage2.key;
        table_write.word.head := new_waiter;
        table_write.word.count := 1;
        request_push := true;
      else
        -- set full, park
        retry_found := false;
        for r: retry_t do
          if !retry_found & retries[r].state = RETRY_FREE then
            retry_found := true;
            new_retry := r;
          endif;
        endfor;
        assert retry_found "no free retry entry at L2";
        park_place := 0;
        for r: retry_t do
          if retries[r].state != RETRY_FREE then park_place := park_place + 1; endif;
        endfor;
        retries[new_retry].state := RETRY_WAITING;
        retries[new_retry].key := stage2.key;
        retries[new_retry].head := new_waiter;
        retries[new_retry].count := 1;
        retries[new_retry].place := park_place;
        retries[new_retry].sequence := park_sequence;
        park_sequence := park_sequence + 1;
      endif;
    endif;

    if request_push then
      assert request_count < REQUEST_PLACES "request queue overflow";
      request.tag := alloc_way;
      request.key := stage2.key;
    endif;
  endif;

  -- DRAIN
  if drain_active then
    if !drain_yield then
      drained := drain_cursor;
      assert nodes[drained].used "drain reads a free waiter";
      assert !(waiter_found & new_waiter % 2 = drained % 2) "waiter bank read and written in one cycle";
      bag := nodes[drained].bag;
      row_key := row_slots[drain_slot].key;
      assert nodes[drained].key = row_key "waiter drained to another row";
      assert bags[bag].used & bags[bag].owed[row_key] > 0 "row pooled into a bag that did not ask for it";
      bags[bag].owed[row_key] := bags[bag].owed[row_key] - 1;
      bags[bag].outstanding := bags[bag].outstanding - 1;

      drain_remaining := drain_remaining - 1;
      if drain_remaining > 0 then
        drain_cursor := nodes[drained].next;
      else
        row_slots[drain_slot].used := false;
        undefine row_slots[drain_slot].key;
        drain_active := false;
        undefine drain_slot;
        undefine drain_cursor;
        undefine drain_remaining;
      endif;
      nodes[drained].used := false;
      undefine nodes[drained].next;
      undefine nodes[drained].bag;
      undefine nodes[drained].key;
    endif;
  elsif ready_count > 0 then
    drain_active := true;
    drain_slot := ready_queue[0].slot;
    drain_cursor := ready_queue[0].head;
    drain_remaining := ready_queue[0].count;
    for i: ready_index_t do
      if i < ready_count - 1 then
        ready_queue[i] := ready_queue[i + 1];
      endif;
    endfor;
    undefine ready_queue[ready_count - 1];
    ready_count := ready_count - 1;
  endif;

  -- WAY FREE AND READY PUSH, one cycle after the drain copy read
  if free_valid then
    assert !drain_read_corrupt "drain copy read in the cycle it was written";
    assert ready_count < SLOTS "ready queue overflow";
    ready_queue[ready_count].slot := free_slot;
    ready_queue[ready_count].head := drain_read.head;
    ready_queue[ready_count].count := drain_read.count;
    ready_count := ready_count + 1;
    assert valid[free_way] & closed[free_way] "free of a way that is not closed";
    valid[free_way] := false;
    closed[free_way] := false;
    undefine lookup_memory[free_way];
    undefine drain_memory[free_way];
    for r: retry_t do
      if retries[r].state = RETRY_WAITING then
        retries[r].state := RETRY_READY;
      endif;
    endfor;
  endif;
  if close_now then
    closed[close_way] := true;
  endif;

  -- DRAIN COPY READ
  if drain_read_now then
    drain_old := drain_memory[drain_read_way];
  endif;

  -- TABLE WRITE
  if table_write.valid then
    assert !(request_push & valid[table_write.way]) "allocation over a valid way";
    lookup_memory[table_write.way] := table_write.word;
    drain_memory[table_write.way].head := table_write.word.head;
    drain_memory[table_write.way].count := table_write.word.count;
    if request_push then
      valid[table_write.way] := true;
      closed[table_write.way] := false;
    endif;
  endif;

  if drain_read_now then
    drain_read := drain_old;
    drain_read_corrupt := table_write.valid & table_write.way = drain_read_way;
    free_valid := true;
    free_way := drain_read_way;
    free_slot := drain_read_slot;
  else
    undefine drain_read;
    drain_read_corrupt := false;
    free_valid := false;
    undefine free_way;
    undefine free_slot;
  endif;

  if request_push then
    request_queue[request_count] := request;
    request_count := request_count + 1;
  endif;

  write_2 := write_1;
  write_1 := table_write;

  -- L1 ADMISSION
  -- Only the first entry of the set may re-enter, by its place at the start of the cycle.
  admit_reentry := false;
  admit_new := false;
  for r: retry_t do
    if !admit_reentry & ready_at_start[r] & first_at_start[r] & free_requests > reserved_requests then
      admit_reentry := true;
      admit_retry := r;
    endif;
  endfor;
  if !admit_reentry & stage0.valid &
     free_waiters > reserved_waiters &
     free_requests > reserved_requests &
     free_retries > reserved_waiters then
    admit_new := true;
  endif;

  -- lookup copy read at L1, words of free ways left undefined
  for w: way_t do
    if stage1.valid & valid_at_start[w] then
      lookup_read[w] := lookup_old[w];
      lookup_read_corrupt[w] := table_write.valid & table_write.way = w;
    else
      undefine lookup_read[w];
      lookup_read_corrupt[w] := false;
    endif;
  endfor;

  stage2 := stage1;
  if admit_reentry then
    retries[admit_retry].state := RETRY_IN_FLIGHT;
    stage1.valid := true;
    stage1.reentry := true;
    stage1.retry := admit_retry;
    stage1.key := retries[admit_retry].key;
    undefine stage1.bag;
  elsif admit_new then
    stage1 := stage0;
  else
    clear_stage(stage1);
  endif;


  -- INDEX INGRESS
  stage0_moves := admit_new;
  if stage0_moves then
    clear_stage(stage0);
  endif;
  if present & !stage0.valid then
    bag_ok := open_bag_valid;
    if open_bag_valid then
      index_bag := open_bag;
    else
      for b: bag_t do
        if !bag_ok & !bags[b].used then
          bag_ok := true;
          index_bag := b;
        endif;
      endfor;
    endif;
    if bag_ok then
      if !open_bag_valid then
        bags[index_bag].used := true;
        bags[index_bag].last_seen := false;
        bags[index_bag].outstanding := 0;
        for k: key_t do bags[index_bag].owed[k] := 0; endfor;
        open_bag_valid := true;
        open_bag := index_bag;
      endif;
      bags[index_bag].outstanding := bags[index_bag].outstanding + 1;
      bags[index_bag].owed[key] := bags[index_bag].owed[key] + 1;
      if last then
        bags[index_bag].last_seen := true;
        open_bag_valid := false;
        undefine open_bag;
      endif;
      stage0.valid := true;
      stage0.reentry := false;
      undefine stage0.retry;
      stage0.key := key;
      stage0.bag := index_bag;
    endif;
  endif;

  -- REQUEST PORT
  if request_count > 0 then
    request := request_queue[0];
    if fabric[request.tag].busy then
      error "tag reused while its read is outstanding";
    endif;
    fabric[request.tag].busy := true;
    fabric[request.tag].key := request.key;
    for i: request_index_t do
      if i < request_count - 1 then
        request_queue[i] := request_queue[i + 1];
      endif;
    endfor;
    undefine request_queue[request_count - 1];
    request_count := request_count - 1;
  endif;
end;

function row_can_start(response: response_choice_t): boolean;
begin
  return !response_active & fabric[response - 1].busy &
         exists s: slot_t do !row_slots[s].used endexists;
end;

-- The rulesets pick what the neighbours do in the cycle: an index at the
-- input and the start of a response row. The fabric takes every request
-- at once and returns rows in any order.

ruleset key: key_t; last: boolean; response: response_choice_t do
rule "cycle with index"
  response = 0 | row_can_start(response)
==>
begin
  clock(true, key, last, response);
end;
endruleset;

ruleset response: response_choice_t do
rule "cycle"
  response = 0 | row_can_start(response)
==>
var
  no_key: key_t;
begin
  clock(false, no_key, false, response);
end;
endruleset;

-- RESET STATE

startstate "reset"
begin
  clear_stage(stage0);
  clear_stage(stage1);
  clear_stage(stage2);
  for w: way_t do
    valid[w] := false;
    closed[w] := false;
    lookup_read_corrupt[w] := false;
    fabric[w].busy := false;
    undefine fabric[w].key;
  endfor;
  undefine lookup_memory;
  undefine lookup_read;
  undefine drain_memory;
  undefine drain_read;
  drain_read_corrupt := false;
  write_1.valid := false;
  undefine write_1.way;
  undefine write_1.word;
  write_2 := write_1;
  for r: retry_t do free_retry(r); endfor;
  park_sequence := 0;
  for w: waiter_t do
    nodes[w].used := false;
    undefine nodes[w].next;
    undefine nodes[w].bag;
    undefine nodes[w].key;
  endfor;
  undefine request_queue;
  request_count := 0;
  response_active := false;
  undefine response_beat;
  undefine response_tag;
  undefine response_slot;
  free_valid := false;
  undefine free_way;
  undefine free_slot;
  for s: slot_t do
    row_slots[s].used := false;
    undefine row_slots[s].key;
  endfor;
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

function live_entries(k: key_t): 0..WAYS+RETRIES;
var n: 0..WAYS+RETRIES;
begin
  n := 0;
  for w: way_t do
    if valid[w] & !closed[w] & lookup_memory[w].key = k then n := n + 1; endif;
  endfor;
  for r: retry_t do
    if retries[r].state != RETRY_FREE & retries[r].key = k then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "one open entry or retry entry per key"
  forall k: key_t do live_entries(k) <= 1 endforall;

function reads_of(w: way_t): 0..REQUEST_PLACES+1;
var n: 0..REQUEST_PLACES+1;
begin
  n := fabric[w].busy ? 1 : 0;
  for i: request_index_t do
    if i < request_count & request_queue[i].tag = w then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "one read per open entry"
  forall w: way_t do
    reads_of(w) = ((valid[w] & !closed[w]) ? 1 : 0)
  endforall;

invariant "lookup and drain copies agree"
  forall w: way_t do
    valid[w] -> (drain_memory[w].head = lookup_memory[w].head &
                 drain_memory[w].count = lookup_memory[w].count)
  endforall;

-- RETRY ORDER

function first_retries(): 0..RETRIES;
var n: 0..RETRIES;
begin
  n := 0;
  for r: retry_t do
    if retries[r].state != RETRY_FREE & retries[r].place = 0 then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "at most one first retry entry"
  first_retries() <= 1;

function parked_before(r: retry_t): 0..RETRIES;
var n: 0..RETRIES;
begin
  n := 0;
  for s: retry_t do
    if s != r & retries[s].state != RETRY_FREE & retries[s].sequence < retries[r].sequence then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "retry place counts the entries parked before it"
  forall r: retry_t do
    retries[r].state != RETRY_FREE -> retries[r].place = parked_before(r)
  endforall;

-- DATA
-- Every waiter in use sits on exactly one list, and every list holds only
-- waiters of its own key. The list of a way whose drain copy was read in
-- the last cycle is counted from the read data.

procedure walk(var visits: array [waiter_t] of 0..WAITERS+1; head: waiter_t; count: count_t; key: key_t);
var
  cursor: waiter_t;
  remaining: count_t;
begin
  cursor := head;
  remaining := count;
  while remaining > 0 do
    if !nodes[cursor].used | nodes[cursor].key != key then
      visits[cursor] := WAITERS + 1;
      return;
    endif;
    if visits[cursor] <= WAITERS then visits[cursor] := visits[cursor] + 1; endif;
    remaining := remaining - 1;
    if remaining > 0 then cursor := nodes[cursor].next; endif;
  endwhile;
end;

function lists_hold_every_waiter_once(): boolean;
var visits: array [waiter_t] of 0..WAITERS+1;
begin
  for w: waiter_t do visits[w] := 0; endfor;
  for t: way_t do
    if valid[t] & !(free_valid & free_way = t) then
      walk(visits, drain_memory[t].head, drain_memory[t].count, lookup_memory[t].key);
    endif;
  endfor;
  if free_valid then
    walk(visits, drain_read.head, drain_read.count, row_slots[free_slot].key);
  endif;
  for r: retry_t do
    if retries[r].state != RETRY_FREE then
      walk(visits, retries[r].head, retries[r].count, retries[r].key);
    endif;
  endfor;
  for i: ready_index_t do
    if i < ready_count then
      walk(visits, ready_queue[i].head, ready_queue[i].count, row_slots[ready_queue[i].slot].key);
    endif;
  endfor;
  if drain_active then
    walk(visits, drain_cursor, drain_remaining, row_slots[drain_slot].key);
  endif;
  return forall w: waiter_t do visits[w] = (nodes[w].used ? 1 : 0) endforall;
end;

invariant "every waiter on exactly one list"
  lists_hold_every_waiter_once();

function waiters_of(b: bag_t; k: key_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: waiter_t do
    if nodes[w].used & nodes[w].bag = b & nodes[w].key = k then n := n + 1; endif;
  endfor;
  return n;
end;

function queued_of(b: bag_t; k: key_t): bag_count_t;
var n: bag_count_t;
begin
  n := 0;
  if stage0.valid & stage0.bag = b & stage0.key = k then n := n + 1; endif;
  if stage1.valid & !stage1.reentry & stage1.bag = b & stage1.key = k then n := n + 1; endif;
  if stage2.valid & !stage2.reentry & stage2.bag = b & stage2.key = k then n := n + 1; endif;
  return n;
end;

invariant "bag counts match waiters and indices in flight"
  forall b: bag_t do
    bags[b].used ->
      (forall k: key_t do
         bags[b].owed[k] = waiters_of(b, k) + queued_of(b, k)
       endforall)
  endforall;

-- DEADLOCK
-- From every state the block can drain to idle once the index stream stops.

liveness "drains to idle"
  !stage0.valid & !stage1.valid & !stage2.valid &
  (forall w: way_t do !valid[w] endforall) &
  (forall r: retry_t do retries[r].state = RETRY_FREE endforall) &
  (forall w: waiter_t do !nodes[w].used endforall) &
  (forall b: bag_t do !bags[b].used endforall) &
  !response_active & !free_valid & ready_count = 0 & !drain_active & request_count = 0;
