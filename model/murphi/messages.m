-- The block is cut to two ways and three lines a set, and the victim among
-- valid ways is chosen freely instead of by the pseudo-LRU tree. A run has two
-- lookups and one scrub read on the two sets of one region, one failing way and
-- one REGION_WAYS write. Corrected ways, events, the retirement drop and the
-- map read-modify-write timing are left to the pipeline model. Lookups are
-- taken into fixed entries, since the free-entry pick does not change the
-- protocol.

const
  LOOKUPS: 2;
  ENTRIES: 3;                        -- entry 2 holds the scrub read
  SCRUB_ENTRY: 2;
  WAYS: 2;
  TAGS: 3;
  RECORD_SLOTS: 6;
  VERSIONS: 4;                       -- at most three writes in a run

  -- false: a NO_WAY response may leave before the lookup's WRITEBACK is accepted
  NO_WAY_RESPONSE_WAITS: true;

type
  lookup_id: 0..LOOKUPS-1;
  entry_id: 0..ENTRIES-1;
  entry_ref: 0..ENTRIES;             -- ENTRIES: none
  set_id: 0..1;
  way_id: 0..WAYS-1;
  way_ref: 0..WAYS;                  -- WAYS: none
  tag_id: 0..TAGS-1;
  version: 0..VERSIONS-1;
  way_mask: array[way_id] of boolean;

  way_word: record
    valid: boolean;
    dirty: boolean;
    bad: boolean;                    -- decodes uncorrectable
    tag: tag_id;
  end;
  block: array[way_id] of way_word;

  phase: enum {FREE, WAITING, READY, READING, DRAINING};
  read_state: enum {IDLE, ACCEPTED, RETURNED};
  operation: enum {FILL, REFETCH, WRITEBACK};
  outcome: enum {OK, UNCORRECTABLE, NO_WAY};

  entry: record
    phase: phase;
    scrub: boolean;
    set: set_id;
    tag: tag_id;
    write: boolean;
    waits_on: entry_ref;
    tail: boolean;                   -- youngest live entry of its set
    retired: way_mask;               -- map bits held by the entry
    replay: boolean;
    response: boolean;               -- response not yet accepted
    records: 0..3;                   -- records not yet accepted
  end;

  tag_return: record
    full: boolean;
    data: block;
    version: version;
  end;

  bm_record: record
    op: operation;
    set: set_id;
    tag: tag_id;
    way: way_id;
    owner: entry_id;
  end;

  response: record
    owner: entry_id;
    hit: boolean;
    status: outcome;
    set: set_id;
    tag: tag_id;
  end;

var
  -- home agent
  sent: array[lookup_id] of boolean;
  answered: array[lookup_id] of boolean;
  scrub_left: boolean;
  fault_left: boolean;
  software_left: boolean;

  -- slice
  table: array[entry_id] of entry;
  way_map: way_mask;
  queue: way_mask;                   -- the region's retirement queue entry
  ghost_retired: way_mask;           -- every retirement registered so far
  records: array[0..RECORD_SLOTS-1] of bm_record;
  record_count: 0..RECORD_SLOTS;
  responses: array[0..LOOKUPS-1] of response;
  response_count: 0..LOOKUPS;

  -- HBM controller
  memory: array[set_id] of block;
  memory_version: array[set_id] of version;
  owner: array[set_id] of entry_ref;
  reads: array[entry_id] of read_state;
  returns: array[entry_id] of tag_return;
  slots: 0..ENTRIES;

-- FUNCTIONS

function empty_way(): way_word;
var word: way_word;
begin
  word.valid := false;
  word.dirty := false;
  word.bad := false;
  undefine word.tag;
  return word;
end;

function any_way(mask: way_mask): boolean;
begin
  return exists w: way_id do mask[w] end;
end;

function holds_dirty(data: block; tag: tag_id; skip: way_ref): boolean;
begin
  return exists w: way_id do
    w != skip & !data[w].bad & data[w].valid & data[w].dirty & data[w].tag = tag
  end;
end;

function writeback_pending(set: set_id; tag: tag_id): boolean;
begin
  return exists slot: 0..RECORD_SLOTS-1 do
    slot < record_count & records[slot].op = WRITEBACK
      & records[slot].set = set & records[slot].tag = tag
  end;
end;

function fill_pending(set: set_id; tag: tag_id): boolean;
begin
  return exists slot: 0..RECORD_SLOTS-1 do
    slot < record_count & records[slot].op != WRITEBACK
      & records[slot].set = set & records[slot].tag = tag
  end;
end;

function decision_mask(e: entry_id): way_mask;
var mask: way_mask;
begin
  for w: way_id do
    mask[w] := table[e].retired[w] | queue[w];
  endfor;
  return mask;
end;

procedure clear_entry(e: entry_id);
begin
  table[e].phase := FREE;
  undefine table[e].scrub;
  undefine table[e].set;
  undefine table[e].tag;
  undefine table[e].write;
  table[e].waits_on := ENTRIES;
  table[e].tail := false;
  undefine table[e].retired;
  table[e].replay := false;
  table[e].response := false;
  table[e].records := 0;
end;

procedure clear_return(e: entry_id);
begin
  returns[e].full := false;
  undefine returns[e].data;
  undefine returns[e].version;
end;

-- TABLE

procedure allocate(e: entry_id; set: set_id; is_scrub: boolean);
var older: entry_ref;
begin
  older := ENTRIES;
  for f: entry_id do
    if table[f].phase != FREE & table[f].tail & table[f].set = set then
      older := f;
    endif;
  endfor;

  table[e].scrub := is_scrub;
  table[e].set := set;
  table[e].tail := true;
  if older != ENTRIES then
    table[older].tail := false;
  endif;
  for w: way_id do
    table[e].retired[w] := way_map[w] | queue[w];
  endfor;

  if older = ENTRIES then
    table[e].phase := READY;
  else
    table[e].phase := WAITING;
    table[e].waits_on := older;
  endif;
end;

-- A retirement ORs into every live entry and marks each one whose read is in flight.
procedure register_retirement(mask: way_mask; deciding: entry_ref);
begin
  for w: way_id do
    if mask[w] then
      queue[w] := true;
      ghost_retired[w] := true;
    endif;
  endfor;

  for f: entry_id do
    if table[f].phase != FREE & f != deciding then
      for w: way_id do
        table[f].retired[w] := table[f].retired[w] | mask[w];
      endfor;
      if table[f].phase = READING then
        table[f].replay := true;
      endif;
    endif;
  endfor;
end;

-- HBM CONTROLLER

procedure end_read(e: entry_id);
begin
  assert reads[e] = RETURNED "write or release before the read returned";
  assert owner[table[e].set] = e "write or release from an entry that holds no read";
  reads[e] := IDLE;
  owner[table[e].set] := ENTRIES;
  slots := slots - 1;
end;

procedure tag_release(e: entry_id);
begin
  end_read(e);
end;

procedure tag_write(e: entry_id; data: block; base: version);
var set: set_id;
begin
  set := table[e].set;
  assert base = memory_version[set] "tag write built on a block that is not the latest";
  end_read(e);
  memory[set] := data;
  memory_version[set] := memory_version[set] + 1;
end;

-- OUTPUT QUEUES

procedure push_record(op: operation; set: set_id; tag: tag_id; way: way_id; e: entry_id);
begin
  assert record_count < RECORD_SLOTS "record queue overflow";
  records[record_count].op := op;
  records[record_count].set := set;
  records[record_count].tag := tag;
  records[record_count].way := way;
  records[record_count].owner := e;
  record_count := record_count + 1;
  table[e].records := table[e].records + 1;
end;

procedure push_response(e: entry_id; hit: boolean; status: outcome);
begin
  assert response_count < LOOKUPS "response queue overflow";
  responses[response_count].owner := e;
  responses[response_count].hit := hit;
  responses[response_count].status := status;
  responses[response_count].set := table[e].set;
  responses[response_count].tag := table[e].tag;
  response_count := response_count + 1;
  table[e].response := true;
end;

-- DECISION

function participating(e: entry_id; data: block): way_mask;
var mask, retired: way_mask;
begin
  retired := decision_mask(e);
  for w: way_id do
    mask[w] := !retired[w] & !data[w].bad;
  endfor;
  return mask;
end;

function hit_way(e: entry_id; data: block): way_ref;
var mask: way_mask;
begin
  mask := participating(e, data);
  for w: way_id do
    if mask[w] & data[w].valid & data[w].tag = table[e].tag then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- Invalid-first is exact. Among valid ways any participating way may be the victim.
function victim_allowed(e: entry_id; v: way_id): boolean;
var mask: way_mask;
    data: block;
begin
  data := returns[e].data;
  if table[e].scrub | hit_way(e, data) != WAYS then
    return v = 0;
  endif;
  mask := participating(e, data);
  if !any_way(mask) then
    return v = 0;
  endif;
  for w: way_id do
    if mask[w] & !data[w].valid then
      return v = w;
    endif;
  endfor;
  return mask[v];
end;

procedure decide(e: entry_id; v: way_id);
var data, written: block;
    retired, active, failing: way_mask;
    hit: way_ref;
    holder: way_ref;
    status: outcome;
    set: set_id;
    tag: tag_id;
begin
  data := returns[e].data;
  written := data;
  set := table[e].set;
  retired := decision_mask(e);
  active := participating(e, data);

  for w: way_id do
    assert !ghost_retired[w] | retired[w] "decision uses a retired way";
    failing[w] := data[w].bad & !retired[w];
    if data[w].bad then
      written[w] := empty_way();
    endif;
  endfor;

  if table[e].scrub then
    if any_way(failing) then
      register_retirement(failing, e);
    endif;
  else
    tag := table[e].tag;
    hit := hit_way(e, data);
    holder := WAYS;
    for w: way_id do
      if holder = WAYS & retired[w] & !data[w].bad & data[w].valid & data[w].tag = tag then
        holder := w;
      endif;
    endfor;

    if hit != WAYS then
      if table[e].write then
        written[hit].dirty := true;
      endif;
      push_response(e, true, OK);
    else
      if holder != WAYS then
        if data[holder].dirty then
          push_record(WRITEBACK, set, tag, holder, e);
        endif;
        written[holder] := empty_way();
      endif;

      if !any_way(active) then
        push_response(e, false, NO_WAY);
      else
        status := any_way(failing) ? UNCORRECTABLE : OK;
        if data[v].valid & data[v].dirty then
          push_record(WRITEBACK, set, data[v].tag, v, e);
        endif;
        push_record((status = UNCORRECTABLE | holder != WAYS) ? REFETCH : FILL, set, tag, v, e);
        written[v].valid := true;
        written[v].dirty := table[e].write;
        written[v].bad := false;
        written[v].tag := tag;
        push_response(e, false, status);
      endif;
    endif;

    if any_way(failing) then
      register_retirement(failing, e);
    endif;
  endif;

  if written = data then
    tag_release(e);
  else
    tag_write(e, written, returns[e].version);
  endif;
  clear_return(e);
  table[e].phase := DRAINING;
end;

-- START

startstate
begin
  for l: lookup_id do
    sent[l] := false;
    answered[l] := false;
  endfor;
  scrub_left := true;
  fault_left := true;
  software_left := true;

  for e: entry_id do
    clear_entry(e);
    reads[e] := IDLE;
    clear_return(e);
  endfor;
  for w: way_id do
    way_map[w] := false;
    queue[w] := false;
    ghost_retired[w] := false;
  endfor;
  for slot: 0..RECORD_SLOTS-1 do
    undefine records[slot];
  endfor;
  record_count := 0;
  for slot: 0..LOOKUPS-1 do
    undefine responses[slot];
  endfor;
  response_count := 0;

  -- set 0 full with a dirty line, set 1 with a dirty line and an empty way
  memory[0][0].valid := true;
  memory[0][0].dirty := true;
  memory[0][0].bad := false;
  memory[0][0].tag := 0;
  memory[0][1].valid := true;
  memory[0][1].dirty := false;
  memory[0][1].bad := false;
  memory[0][1].tag := 1;
  memory[1][0] := memory[0][0];
  memory[1][1] := empty_way();
  for s: set_id do
    memory_version[s] := 0;
    owner[s] := ENTRIES;
  endfor;
  slots := 0;
end;

-- HOME AGENT

ruleset l: lookup_id; s: set_id; t: tag_id; w: boolean do
  rule "lookup accepted"
    !sent[l]
  ==>
  begin
    sent[l] := true;
    allocate(l, s, false);
    table[l].tag := t;
    table[l].write := w;
  end;
end;

rule "response accepted"
  response_count > 0
  & (responses[0].status != NO_WAY | table[responses[0].owner].records = 0 | !NO_WAY_RESPONSE_WAITS)
==>
var head: response;
begin
  head := responses[0];
  if head.hit then
    assert !fill_pending(head.set, head.tag) "hit reported before its line's FILL was accepted";
  endif;
  if head.status = NO_WAY then
    assert !holds_dirty(memory[head.set], head.tag, WAYS)
      "NO_WAY reported while the line is dirty in a retired way";
    assert !writeback_pending(head.set, head.tag)
      "NO_WAY reported before the line's WRITEBACK was accepted";
  endif;
  table[head.owner].response := false;
  answered[head.owner] := true;
  for slot: 0..LOOKUPS-2 do
    responses[slot] := responses[slot + 1];
  endfor;
  undefine responses[LOOKUPS-1];
  response_count := response_count - 1;
end;

-- SCRUB WALKER AND SOFTWARE

ruleset s: set_id do
  rule "scrub read"
    scrub_left
  ==>
  begin
    scrub_left := false;
    allocate(SCRUB_ENTRY, s, true);
  end;
end;

ruleset mask: 1..3 do
  rule "REGION_WAYS write"
    software_left
  ==>
  var ways: way_mask;
  begin
    software_left := false;
    ways[0] := (mask % 2) = 1;
    ways[1] := mask >= 2;
    register_retirement(ways, ENTRIES);
  end;
end;

rule "retirement lands in the map"
  any_way(queue)
==>
begin
  for w: way_id do
    way_map[w] := way_map[w] | queue[w];
    queue[w] := false;
  endfor;
end;

-- SLICE

ruleset e: entry_id do
  rule "tag read accepted"
    table[e].phase = READY
  ==>
  begin
    assert owner[table[e].set] = ENTRIES "second outstanding read of a set";
    assert reads[e] = IDLE "read id reused before its data returned";
    owner[table[e].set] := e;
    reads[e] := ACCEPTED;
    slots := slots + 1;
    table[e].phase := READING;
  end;

  rule "tag data returned"
    reads[e] = ACCEPTED
  ==>
  begin
    reads[e] := RETURNED;
    returns[e].full := true;
    returns[e].data := memory[table[e].set];
    returns[e].version := memory_version[table[e].set];
  end;

  rule "replayed return released"
    returns[e].full & (table[e].phase != READING | table[e].replay)
  ==>
  begin
    assert table[e].phase = READING "tag return for an entry that is not reading";
    tag_release(e);
    clear_return(e);
    table[e].replay := false;
    table[e].phase := READY;
  end;

  rule "entry released"
    table[e].phase = DRAINING & !table[e].response & table[e].records = 0
  ==>
  begin
    for f: entry_id do
      if table[f].phase = WAITING & table[f].waits_on = e then
        table[f].phase := READY;
        table[f].waits_on := ENTRIES;
      endif;
    endfor;
    clear_entry(e);
  end;
end;

ruleset e: entry_id; v: way_id do
  rule "decision"
    returns[e].full & table[e].phase = READING & !table[e].replay & victim_allowed(e, v)
  ==>
  begin
    decide(e, v);
  end;
end;

-- HBM FAULT

ruleset s: set_id; w: way_id do
  rule "way fails"
    fault_left & memory[s][w].valid
  ==>
  begin
    fault_left := false;
    memory[s][w].bad := true;
  end;
end;

-- BACKING MEMORY

rule "record accepted"
  record_count > 0
==>
var head: bm_record;
begin
  head := records[0];
  if head.op != WRITEBACK then
    assert !holds_dirty(memory[head.set], head.tag, head.way)
      "FILL while a dirty copy of the line stays in the cache";
    for slot: 1..RECORD_SLOTS-1 do
      assert slot >= record_count | records[slot].op != WRITEBACK
        | records[slot].set != head.set | records[slot].tag != head.tag
        "FILL of a line ahead of its WRITEBACK";
    endfor;
  endif;
  table[head.owner].records := table[head.owner].records - 1;
  for slot: 0..RECORD_SLOTS-2 do
    records[slot] := records[slot + 1];
  endfor;
  undefine records[RECORD_SLOTS-1];
  record_count := record_count - 1;
end;

rule "idle"
  forall e: entry_id do table[e].phase = FREE end
==>
begin
end;

-- PROPERTIES

invariant "write slots match the reads that have not ended"
  slots = (reads[0] != IDLE ? 1 : 0) + (reads[1] != IDLE ? 1 : 0) + (reads[2] != IDLE ? 1 : 0);

invariant "write slots return to zero when the slice is idle"
  (forall e: entry_id do table[e].phase = FREE end)
    -> (slots = 0 & record_count = 0 & response_count = 0);

invariant "a free entry holds no read"
  forall e: entry_id do table[e].phase = FREE -> reads[e] = IDLE end;

invariant "one read of a set at a time"
  forall e: entry_id do forall f: entry_id do
    (e != f & table[e].phase != FREE & table[f].phase != FREE & reads[e] != IDLE & reads[f] != IDLE)
      -> table[e].set != table[f].set
  end end;

liveness "every lookup gets its response"
  forall l: lookup_id do sent[l] -> answered[l] end;
