-- One firing of rule "clock" is one edge of clk. The in-flight table has two
-- entries and the retirement queue one. Both sets belong to one region, and a
-- second region exists only as REGION_WAYS writes that occupy the queue. The
-- tag block is cut to two ways, and each return may carry one way that decodes
-- uncorrectable. The scrub walker reads set 1. Lookups of set 0 hit, and
-- lookups of set 1 miss with one record, so the records of one lookup are not
-- counted separately. The response and record registers are modelled as
-- queues in decision order. Corrected ways, events and the scrub counts are
-- left out.

const
  ENTRIES: 2;
  QUEUE_SLOTS: 1;
  SETS: 2;
  WAYS: 2;

type
  entry_id: 0..ENTRIES-1;
  entry_ref: 0..ENTRIES;             -- ENTRIES: none
  set_id: 0..SETS-1;
  way_id: 0..WAYS-1;
  way_mask: array[way_id] of boolean;
  slot_id: 0..QUEUE_SLOTS-1;

  entry_phase: enum {FREE, ALLOCATED, WAITING, READY, READING, RETURNED, DRAINING};
  request_kind: enum {LOOKUP, SCRUB};
  read_state: enum {IDLE, ACCEPTED, RETURNED_DATA};
  rmw_stage: enum {READ_MAP, WRITE_MAP};

  entry: record
    phase: entry_phase;
    kind: request_kind;
    set: set_id;
    waits_on: entry_ref;
    tail: boolean;
    older: array[entry_id] of boolean;
    retired: way_mask;
    replay: boolean;
    response: boolean;               -- response not yet accepted
    pending_record: boolean;         -- record not yet accepted
  end;

  front_stage: record
    valid: boolean;
    kind: request_kind;
    set: set_id;
  end;

  allocate_stage: record
    valid: boolean;
    entry: entry_id;
    map: way_mask;                   -- map SRAM output
  end;

  read_register: record
    valid: boolean;
    entry: entry_id;
  end;

  return_stage: record
    valid: boolean;
    entry: entry_id;
    failing: way_mask;               -- ways that decode uncorrectable
  end;

  decided_stage: record
    valid: boolean;
    entry: entry_id;
    replay: boolean;
    retire: way_mask;
    write: boolean;
    response: boolean;
    sends_record: boolean;
  end;

  queue_entry: record
    valid: boolean;
    this_region: boolean;
    ways: way_mask;
    stage: rmw_stage;
  end;

  slice: record
    q0: front_stage;
    q1: front_stage;
    q2: allocate_stage;
    read: read_register;
    t0: return_stage;
    t1: return_stage;
    t2: return_stage;
    t3: decided_stage;
    t4: decided_stage;
    table: array[entry_id] of entry;
    queue: array[slot_id] of queue_entry;
    way_map: way_mask;
    responses: array[entry_id] of entry_id;
    response_count: 0..ENTRIES;
    records: array[entry_id] of entry_id;
    record_count: 0..ENTRIES;

    -- HBM controller
    reads: array[entry_id] of read_state;
    owner: array[set_id] of entry_ref;

    ghost_retired: way_mask;
    draining: boolean;               -- the environment has stopped sending
  end;

var
  s: slice;

-- FUNCTIONS

function any_way(mask: way_mask): boolean;
begin
  return exists w: way_id do mask[w] end;
end;

function no_ways(): way_mask;
var mask: way_mask;
begin
  for w: way_id do
    mask[w] := false;
  endfor;
  return mask;
end;

procedure clear_entry(var table_entry: entry);
begin
  table_entry.phase := FREE;
  undefine table_entry.kind;
  undefine table_entry.set;
  table_entry.waits_on := ENTRIES;
  table_entry.tail := false;
  undefine table_entry.older;
  undefine table_entry.retired;
  table_entry.replay := false;
  table_entry.response := false;
  table_entry.pending_record := false;
end;

procedure clear_front(var stage: front_stage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.set;
end;

procedure clear_return(var stage: return_stage);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.failing;
end;

procedure clear_decided(var stage: decided_stage);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.replay;
  undefine stage.retire;
  undefine stage.write;
  undefine stage.response;
  undefine stage.sends_record;
end;

procedure clear_queue_entry(var slot: queue_entry);
begin
  slot.valid := false;
  undefine slot.this_region;
  undefine slot.ways;
  undefine slot.stage;
end;

-- CURRENT-CYCLE SIGNALS

-- These read the registers before the clock edge, so the rule calls them first.

function queued_ways(): way_mask;
var mask: way_mask;
begin
  mask := no_ways();
  for q: slot_id do
    if s.queue[q].valid & s.queue[q].this_region then
      for w: way_id do
        mask[w] := mask[w] | s.queue[q].ways[w];
      endfor;
    endif;
  endfor;
  return mask;
end;

function releasing(e: entry_id): boolean;
begin
  return s.table[e].phase = DRAINING & !s.table[e].response & !s.table[e].pending_record;
end;

function ready_entry(): entry_ref;
begin
  for e: entry_id do
    if s.table[e].phase = READY then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): entry_ref;
begin
  for e: entry_id do
    if s.table[e].phase = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function first_accepted(): entry_ref;
begin
  for e: entry_id do
    if s.reads[e] = ACCEPTED then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function idle(): boolean;
begin
  return !s.q0.valid & !s.q1.valid & !s.q2.valid
    & forall e: entry_id do s.table[e].phase = FREE end;
end;

function woken(e: entry_id): boolean;
begin
  return s.table[e].waits_on != ENTRIES & releasing(s.table[e].waits_on);
end;

-- The allocation stage waits, issues, or holds when the read register is taken.
function q2_moves(read_ready: boolean): boolean;
var e: entry_id;
begin
  if !s.q2.valid then
    return true;
  endif;
  e := s.q2.entry;
  if s.table[e].waits_on != ENTRIES & !woken(e) then
    return true;
  endif;
  return (!s.read.valid | read_ready) & ready_entry() = ENTRIES;
end;

-- The retirement queue takes the map port ahead of Q1 for its read and its write.
function q1_moves(read_ready: boolean): boolean;
begin
  return s.q1.valid & !s.queue[0].valid & free_entry() != ENTRIES & q2_moves(read_ready);
end;

function q0_frees(read_ready: boolean): boolean;
begin
  return !s.q0.valid | !s.q1.valid | q1_moves(read_ready);
end;

-- The queue merges a retirement into its entry for the region unless that
-- entry's map write lands in this cycle, since the merged ways would leave the
-- queue without reaching the map.
function merge_slot(): 0..QUEUE_SLOTS;
begin
  for q: slot_id do
    if s.queue[q].valid & s.queue[q].this_region
       & !(q = 0 & s.queue[q].stage = WRITE_MAP) then
      return q;
    endif;
  endfor;
  return QUEUE_SLOTS;
end;

function queue_takes(): boolean;
begin
  return merge_slot() != QUEUE_SLOTS | !s.queue[QUEUE_SLOTS - 1].valid;
end;

function lookup_retires(): boolean;
begin
  return s.t3.valid & any_way(s.t3.retire);
end;

-- T2 DECISION

-- T2 reads only the entry's map bits. An entry at T2 while a retirement is
-- registered is discarded, as are all later returns of the region.
function decide(registered: way_mask): decided_stage;
var result: decided_stage;
    e: entry_id;
    active: way_mask;
begin
  e := s.t2.entry;
  result.valid := true;
  result.entry := e;
  result.retire := no_ways();
  result.response := false;
  result.sends_record := false;

  if s.table[e].replay | any_way(registered) then
    result.replay := true;
    result.write := false;
    return result;
  endif;
  result.replay := false;

  for w: way_id do
    assert !(s.ghost_retired[w] | registered[w]) | s.table[e].retired[w]
      "DR2: decision uses a retired way";
    result.retire[w] := s.t2.failing[w] & !s.table[e].retired[w];
    active[w] := !s.t2.failing[w] & !s.table[e].retired[w];
  endfor;

  result.write := any_way(s.t2.failing);
  if s.table[e].kind = LOOKUP then
    result.response := true;
    result.sends_record := any_way(active) & s.table[e].set = 1;
    result.write := result.write | result.sends_record;
  endif;
  return result;
end;

-- START

startstate
begin
  clear_front(s.q0);
  clear_front(s.q1);
  s.q2.valid := false;
  undefine s.q2.entry;
  undefine s.q2.map;
  s.read.valid := false;
  undefine s.read.entry;
  clear_return(s.t0);
  clear_return(s.t1);
  clear_return(s.t2);
  clear_decided(s.t3);
  clear_decided(s.t4);
  for e: entry_id do
    clear_entry(s.table[e]);
    s.reads[e] := IDLE;
    undefine s.responses[e];
    undefine s.records[e];
  endfor;
  for q: slot_id do
    clear_queue_entry(s.queue[q]);
  endfor;
  s.way_map := no_ways();
  s.response_count := 0;
  s.record_count := 0;
  for set: set_id do
    s.owner[set] := ENTRIES;
  endfor;
  s.ghost_retired := no_ways();
  s.draining := false;
end;

-- DRAIN

-- From any state the environment may stop sending and accept everything, with
-- the HBM returning one read a cycle. The slice must then empty, and a state
-- that the clock leaves unchanged is reported as a deadlock. No new retirement
-- arises while draining, so a drain cannot cycle through several states.

rule "environment stops"
  !s.draining
==>
begin
  s.draining := true;
end;

rule "slice drained"
  s.draining & idle()
==>
begin
  s.draining := false;
end;

-- CLOCK EDGE

-- software: 0 none, 1 and 2 a REGION_WAYS write retiring way 0 or 1, 3 a write to another region
ruleset request: 0..3; read_ready: boolean; returning: 0..ENTRIES; failing: 0..WAYS;
        response_ready: boolean; record_ready: boolean; software: 0..3 do
  rule "clock"
    (!read_ready | s.read.valid)
    & (returning = ENTRIES | s.reads[returning] = ACCEPTED)
    & (failing = WAYS | returning != ENTRIES)
    & (!response_ready | s.response_count > 0)
    & (!record_ready | s.record_count > 0)
    & (software = 0
       | (!lookup_retires() & queue_takes() & (software = 3 | !s.ghost_retired[software - 1])
          & (software != 3 | !s.queue[QUEUE_SLOTS - 1].valid)))
    & (request = 0 | q0_frees(read_ready))
    & (!s.draining
       | (request = 0 & software = 0 & failing = WAYS & read_ready = s.read.valid
          & returning = first_accepted()
          & response_ready = (s.response_count > 0) & record_ready = (s.record_count > 0)))
  ==>
  var old: slice;
      leaving, wake: array[entry_id] of boolean;
      ready, free: entry_ref;
      q2_go, q1_go, q0_go: boolean;
      queued: way_mask;
      registered: way_mask;
      merge_at: 0..QUEUE_SLOTS;
      decision: decided_stage;
      e: entry_id;
      target, issued: entry_ref;
      slot: slot_id;
  begin
    old := s;
    for r: entry_id do
      leaving[r] := releasing(r);
      wake[r] := woken(r);
    endfor;
    ready := ready_entry();
    free := free_entry();
    q2_go := q2_moves(read_ready);
    q1_go := q1_moves(read_ready);
    q0_go := q0_frees(read_ready);
    queued := queued_ways();
    merge_at := merge_slot();
    registered := no_ways();
    if lookup_retires() then
      if queue_takes() then
        registered := old.t3.retire;
      endif;
    elsif software = 1 | software = 2 then
      registered[software - 1] := true;
    endif;
    if old.t2.valid then
      decision := decide(registered);
    else
      clear_decided(decision);
    endif;

    -- T4: TAG WRITE OR RELEASE REACHES THE CONTROLLER
    if old.t4.valid then
      e := old.t4.entry;
      assert old.reads[e] = RETURNED_DATA "tag write or release without a returned read";
      assert old.owner[old.table[e].set] = e "tag write or release for a set the entry does not hold";
      s.reads[e] := IDLE;
      s.owner[old.table[e].set] := ENTRIES;

      if old.t4.replay then
        s.table[e].phase := READY;
        s.table[e].replay := false;
      else
        s.table[e].phase := DRAINING;
        s.table[e].response := old.t4.response;
        s.table[e].pending_record := old.t4.sends_record;
        if old.t4.response then
          s.responses[s.response_count] := e;
          s.response_count := s.response_count + 1;
        endif;
        if old.t4.sends_record then
          s.records[s.record_count] := e;
          s.record_count := s.record_count + 1;
        endif;
      endif;
    endif;

    -- RESPONSE AND RECORD PORTS
    if response_ready then
      s.table[s.responses[0]].response := false;
      for slot: entry_id do
        if slot + 1 < s.response_count then
          s.responses[slot] := s.responses[slot + 1];
        endif;
      endfor;
      s.response_count := s.response_count - 1;
      undefine s.responses[s.response_count];
    endif;
    if record_ready then
      s.table[s.records[0]].pending_record := false;
      for slot: entry_id do
        if slot + 1 < s.record_count then
          s.records[slot] := s.records[slot + 1];
        endif;
      endfor;
      s.record_count := s.record_count - 1;
      undefine s.records[s.record_count];
    endif;

    -- RELEASE AND WAKE-UP
    -- A lookup still at Q2 is woken as well, or it would wait on a free entry.
    for r: entry_id do
      if leaving[r] then
        assert old.reads[r] = IDLE "entry released with its read open";
        clear_entry(s.table[r]);
      endif;
    endfor;
    for g: entry_id do
      if s.table[g].phase != FREE then
        for r: entry_id do
          if leaving[r] then
            s.table[g].older[r] := false;
          endif;
        endfor;
        if wake[g] then
          s.table[g].waits_on := ENTRIES;
          if old.table[g].phase = WAITING then
            s.table[g].phase := READY;
          endif;
        endif;
      endif;
    endfor;

    -- RETIREMENT REGISTERED
    -- a full queue drops the retirement, and a free slot is not reused in the cycle it frees
    if any_way(registered) then
      if merge_at != QUEUE_SLOTS then
        for w: way_id do
          s.queue[merge_at].ways[w] := s.queue[merge_at].ways[w] | registered[w];
        endfor;
      else
        slot := 0;
        while old.queue[slot].valid do
          slot := slot + 1;
        endwhile;
        s.queue[slot].valid := true;
        s.queue[slot].this_region := true;
        s.queue[slot].ways := registered;
        s.queue[slot].stage := READ_MAP;
      endif;

      for w: way_id do
        s.ghost_retired[w] := s.ghost_retired[w] | registered[w];
      endfor;
      for g: entry_id do
        if s.table[g].phase != FREE then
          for w: way_id do
            s.table[g].retired[w] := s.table[g].retired[w] | registered[w];
          endfor;
          if old.table[g].phase = READING
             | (old.t0.valid & old.t0.entry = g)
             | (old.t1.valid & old.t1.entry = g)
             | (old.t2.valid & old.t2.entry = g) then
            s.table[g].replay := true;
          endif;
        endif;
      endfor;
    endif;

    if software = 3 then
      slot := 0;
      while old.queue[slot].valid do
        slot := slot + 1;
      endwhile;
      s.queue[slot].valid := true;
      s.queue[slot].this_region := false;
      s.queue[slot].ways := no_ways();
      s.queue[slot].stage := READ_MAP;
    endif;

    -- MAP READ-MODIFY-WRITE
    if old.queue[0].valid then
      if old.queue[0].stage = READ_MAP then
        s.queue[0].stage := WRITE_MAP;
      else
        if old.queue[0].this_region then
          for w: way_id do
            s.way_map[w] := s.way_map[w] | old.queue[0].ways[w];
          endfor;
        endif;
        for q: slot_id do
          if q + 1 < QUEUE_SLOTS then
            s.queue[q] := s.queue[q + 1];
          endif;
        endfor;
        clear_queue_entry(s.queue[QUEUE_SLOTS - 1]);
      endif;
    endif;

    -- T0 TO T3
    s.t4 := old.t3;
    s.t3 := decision;
    s.t2 := old.t1;
    s.t1 := old.t0;
    if returning != ENTRIES then
      e := returning;
      assert old.table[e].phase = READING "tag return for an entry that is not reading";
      s.reads[e] := RETURNED_DATA;
      s.table[e].phase := RETURNED;
      s.t0.valid := true;
      s.t0.entry := e;
      s.t0.failing := no_ways();
      if failing != WAYS then
        s.t0.failing[failing] := true;
      endif;
    else
      clear_return(s.t0);
    endif;

    -- TAG READ PORT
    if old.read.valid & read_ready then
      e := old.read.entry;
      assert old.owner[old.table[e].set] = ENTRIES "DR1: second outstanding read of a set";
      for g: entry_id do
        assert !(g != e & old.table[g].phase != FREE & old.table[e].older[g]
                 & old.table[g].set = old.table[e].set)
          "DR4: read issued while an older entry of the set is live";
      endfor;
      s.reads[e] := ACCEPTED;
      s.owner[old.table[e].set] := e;
      s.read.valid := false;
      undefine s.read.entry;
    endif;

    issued := ENTRIES;
    if !old.read.valid | read_ready then
      issued := ready;
      if issued = ENTRIES & old.q2.valid then
        e := old.q2.entry;
        if old.table[e].waits_on = ENTRIES | wake[e] then
          issued := e;
        endif;
      endif;
      if issued != ENTRIES then
        s.read.valid := true;
        s.read.entry := issued;
        s.table[issued].phase := READING;
      endif;
    endif;

    -- Q2: MAP BITS INTO THE ENTRY
    -- The bits are ORed in, never overwritten, because a lookup held at Q2
    -- keeps its SRAM word while a retirement marked into the entry may land
    -- and leave the queue.
    if old.q2.valid then
      e := old.q2.entry;
      for w: way_id do
        s.table[e].retired[w] := s.table[e].retired[w] | old.q2.map[w] | queued[w];
      endfor;
      if q2_go then
        if issued != e then
          assert s.table[e].waits_on != ENTRIES "allocation stage moved without a read or a wait";
          s.table[e].phase := WAITING;
        endif;
        s.q2.valid := false;
        undefine s.q2.entry;
        undefine s.q2.map;
      endif;
    endif;

    -- Q1: SAME-SET CHECK AND ALLOCATION
    if q1_go then
      e := free;
      target := ENTRIES;
      for g: entry_id do
        if old.table[g].phase != FREE & old.table[g].tail & old.table[g].set = old.q1.set
           & !leaving[g] then
          target := g;
        endif;
      endfor;
      if target != ENTRIES then
        s.table[target].tail := false;
      endif;

      s.table[e].phase := ALLOCATED;
      s.table[e].kind := old.q1.kind;
      s.table[e].set := old.q1.set;
      s.table[e].waits_on := target;
      s.table[e].tail := true;
      for g: entry_id do
        s.table[e].older[g] := g != e & s.table[g].phase != FREE;
      endfor;
      s.table[e].retired := no_ways();
      s.table[e].replay := false;
      s.table[e].response := false;
      s.table[e].pending_record := false;

      s.q2.valid := true;
      s.q2.entry := e;
      s.q2.map := old.way_map;
    endif;

    -- Q0
    if q0_go then
      s.q1 := old.q0;
      if request = 0 then
        clear_front(s.q0);
      else
        s.q0.valid := true;
        s.q0.kind := request = 3 ? SCRUB : LOOKUP;
        s.q0.set := request = 1 ? 0 : 1;
      endif;
    endif;
  end;
end;

-- PROPERTIES

invariant "a free entry holds no read"
  forall e: entry_id do s.table[e].phase = FREE -> s.reads[e] = IDLE end;

invariant "write slots return to zero when the slice is idle"
  (forall e: entry_id do s.table[e].phase = FREE end)
    -> forall e: entry_id do s.reads[e] = IDLE end;

invariant "an entry that waits names a live older entry"
  forall e: entry_id do
    (s.table[e].phase != FREE & s.table[e].waits_on != ENTRIES)
      -> s.table[s.table[e].waits_on].phase != FREE
  end;
