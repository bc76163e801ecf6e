-- Cycle model of the wbm landing pipeline, its bitmap port, the admission
-- clears and the flush counters.
--
-- One rule firing is one core_clk cycle, with at most one outside event in it
-- (a B response, a write command taken at cmd_ready, a chunk's descriptor
-- write, a flush admission or a grant). A write command then passes admission
-- stages A and B, and its clear joins the port at stage B. Left out: error
-- responses (they mark a chunk like any other), program-done and the drain (a
-- slot is free once landing has read its descriptor, and no link write takes a
-- descriptor bank), the hold-up limit and the other ready conditions, the four
-- descriptor banks (every ingress write blocks the landing read), the
-- completion path after the grant, and two outside events in one cycle. A
-- command never names a tag in use, and a flush is admitted without cmd_ready
-- in any cycle with no write in stage B. The descriptor is taken to carry the
-- chunk count, namespace and flush sequence number, which the model reads from
-- the entry. A write's age stops at FIRST_DESCRIPTOR. With two chunks a
-- write, a run of followers holds one follower at most. The land_valid
-- register is kept as the tail of the event queue. The queue never holds more
-- than three events here, so land_ready never falls. Three tags with two
-- flushes run past the time-out, so make model checks the flush accounting
-- again with two tags, two flushes and two namespaces.

const
  TAGS: 3;
  FLUSHES: 1;
  NAMESPACES: 1;
  MAX_CHUNKS: 2;
  SLOTS: 3;
  B_DEPTH: 2;       -- B input register and skid entry
  EVENT_DEPTH: 8;

  -- The RTL's eight clears and eight cycles come down to one and two. Three
  -- tags can overflow a queue of one but not of two, and after two cycles the
  -- landings of the other two writes can still hold off a clear that never
  -- turns urgent.
  CLEAR_DEPTH: 1;
  CLEAR_WAIT: 2;

  -- A clear is done within CLEAR_DEPTH * (CLEAR_WAIT + 3) cycles of its
  -- admission, 88 in the RTL against the 128 beats of a first chunk. A
  -- descriptor takes four cycles here from its write to its landing read, so
  -- this puts the first landing read one cycle past the bound.
  FIRST_DESCRIPTOR: CLEAR_DEPTH * (CLEAR_WAIT + 3) - 3;

  SEQ_MOD: 2 * FLUSHES;
  FAULT: 0;        -- 0 is the design, 1 to 6 are known faults that make model expects to fail

type
  tag_t: scalarset(TAGS);
  flush_t: scalarset(FLUSHES);
  ns_t: scalarset(NAMESPACES);
  chunk_t: 0..MAX_CHUNKS-1;
  chunks_t: 1..MAX_CHUNKS;
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQ_MOD-1;
  b_index_t: 0..B_DEPTH-1;
  b_count_t: 0..B_DEPTH;
  event_index_t: 0..EVENT_DEPTH-1;
  event_count_t: 0..EVENT_DEPTH;
  clear_index_t: 0..CLEAR_DEPTH-1;
  clear_count_t: 0..CLEAR_DEPTH;
  clear_wait_t: 0..CLEAR_WAIT + 2;
  age_t: 0..FIRST_DESCRIPTOR;
  bits_t: array [chunk_t] of boolean;

  slot_state_t: enum { SLOT_FREE, SLOT_BURST, SLOT_RESPONDED };

  write_entry_t: record
    live: boolean;
    ns: ns_t;
    chunks: chunks_t;
    flushes_since: seq_t;
    landed: boolean;
    age: age_t;            -- cycles since admission
    sent: bits_t;          -- data source
    processed: bits_t;     -- check only: chunks merged by the landing
  end;

  flush_entry_t: record
    live: boolean;
    ns: ns_t;
    count: 0..TAGS;
    flushes_since: seq_t;
    earlier: array [tag_t] of boolean;   -- check only
  end;

  descriptor_t: record
    tag: tag_t;
    chunk: chunk_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    desc: descriptor_t;
  end;

  -- descriptor read return (landing_valid)
  landing_t: record
    valid: boolean;
    tag: tag_t;
    chunk: chunk_t;
  end;

  -- the data stage holds the macro's read word
  data_stage_t: record
    valid: boolean;
    follows: boolean;
    tag: tag_t;
    chunk: chunk_t;
    word: bits_t;
  end;

  merge_stage_t: record
    valid: boolean;
    follows: boolean;
    tag: tag_t;
    chunk: chunk_t;
  end;

  -- event_valid, event_tag and event_landed
  event_stage_t: record
    valid: boolean;
    tag: tag_t;
    landed: boolean;
  end;

  clear_t: record
    tag: tag_t;
    chunks: chunks_t;
  end;

  -- a write command in admission stage A (alloc_valid) or B (admit_write_valid)
  command_t: record
    valid: boolean;
    tag: tag_t;
    ns: ns_t;
    chunks: chunks_t;
  end;

var
  entry: array [tag_t] of write_entry_t;
  flush: array [flush_t] of flush_entry_t;
  unlanded: array [ns_t] of 0..TAGS;
  slot: array [slot_t] of slot_rec_t;
  b_fifo: array [b_index_t] of slot_t;
  b_count: b_count_t;
  landing: landing_t;
  event_queue: array [event_index_t] of descriptor_t;
  event_count: event_count_t;
  clear_queue: array [clear_index_t] of clear_t;
  clear_count: clear_count_t;
  clear_wait: clear_wait_t;
  cmd_ready: boolean;
  alloc: command_t;
  admit: command_t;
  data_stage: data_stage_t;
  merge_stage: merge_stage_t;
  read_word: bits_t;
  forward_word: bits_t;
  event_stage: event_stage_t;
  bitmap: array [tag_t] of bits_t;

-- helpers

-- Sequence numbers are kept as the flushes of the namespace admitted since,
-- modulo SEQ_MOD, so states that differ only by the namespace's count are one.
function seq_after(flush_since: seq_t; write_since: seq_t): boolean;
var distance: 0..SEQ_MOD-1;
begin
  distance := (write_since + SEQ_MOD - flush_since) % SEQ_MOD;
  return distance >= 1 & distance <= FLUSHES;
end;

function none(): bits_t;
var b: bits_t;
begin
  for c: chunk_t do
    b[c] := false;
  end;
  return b;
end;

function all_set(b: bits_t): boolean;
begin
  for c: chunk_t do
    if !b[c] then
      return false;
    end;
  end;
  return true;
end;

function full_for(b: bits_t; chunks: chunks_t): boolean;
begin
  for c: chunk_t do
    if c < chunks & !b[c] then
      return false;
    end;
  end;
  return true;
end;

-- chunks below the count read 0, the rest read 1
function clear_word(chunks: chunks_t): bits_t;
var b: bits_t;
begin
  for c: chunk_t do
    b[c] := c >= chunks;
  end;
  return b;
end;

function unlanded_writes(ns: ns_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if entry[t].live & entry[t].ns = ns & !entry[t].landed then
      n := n + 1;
    end;
  end;
  return n;
end;

function earlier_writes(f: flush_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if flush[f].earlier[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function landing_pending(t: tag_t): boolean;
begin
  return event_stage.valid & event_stage.tag = t;
end;

function clear_queued(t: tag_t): boolean;
begin
  for i: clear_index_t do
    if i < clear_count then
      if clear_queue[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function tag_taken(t: tag_t): boolean;
begin
  return entry[t].live | (alloc.valid & alloc.tag = t) | (admit.valid & admit.tag = t);
end;

function tag_free(): boolean;
begin
  for t: tag_t do
    if !tag_taken(t) then
      return true;
    end;
  end;
  return false;
end;

function aging(): boolean;
begin
  for t: tag_t do
    if entry[t].live & entry[t].age < FIRST_DESCRIPTOR then
      return true;
    end;
  end;
  return false;
end;

-- The forward register is read only by a follower in the merge stage, or by
-- one in the data stage with an empty merge stage ahead of it.
function forward_live(): boolean;
begin
  return (merge_stage.valid & merge_stage.follows)
         | (data_stage.valid & data_stage.follows & !merge_stage.valid);
end;

-- A run of followers keeps its word in the forward register until its last
-- landing writes back, so the macro lags the landings there.
function word_up_to_date(t: tag_t): boolean;
var word: bits_t;
begin
  if merge_stage.valid & merge_stage.follows & merge_stage.tag = t then
    word := forward_word;
  elsif !merge_stage.valid & data_stage.valid & data_stage.follows & data_stage.tag = t then
    word := forward_word;
  else
    word := bitmap[t];
  end;
  for c: chunk_t do
    if word[c] != (entry[t].processed[c] | c >= entry[t].chunks) then
      return false;
    end;
  end;
  return true;
end;

-- One core_clk cycle. An ingress descriptor write (desc_write) takes the
-- descriptor port first. A command taken in this cycle enters stage A after
-- the call.

procedure landing_cycle(desc_write: boolean);
var land_ready: boolean;
var candidate: descriptor_t;
var candidate_valid: boolean;
var candidate_follows: boolean;
var write_back: boolean;
var queued: clear_count_t;
var clear_pending: boolean;
var clear_urgent: boolean;
var landing_read: boolean;
var clear_go: boolean;
var clear_head: clear_t;
var event_issue: boolean;
var in_flight: 0..CLEAR_DEPTH + 3;
var clear_room: boolean;
var next_landing: landing_t;
var next_data: data_stage_t;
var next_merge: merge_stage_t;
var next_event: event_stage_t;
var merged: bits_t;
var t: tag_t;
var n: ns_t;
var head: slot_t;
begin
  land_ready := event_count <= EVENT_DEPTH - 3;

  undefine next_landing;
  next_landing.valid := false;
  undefine next_data;
  next_data.valid := false;
  undefine next_merge;
  next_merge.valid := false;
  undefine next_event;
  next_event.valid := false;

  -- landed flag and counters
  if event_stage.valid then
    t := event_stage.tag;
    if event_stage.landed then
      n := entry[t].ns;
      assert !entry[t].landed "landed flag raised twice";
      entry[t].landed := true;
      assert unlanded[n] > 0 "namespace counter underflow";
      unlanded[n] := unlanded[n] - 1;
      for f: flush_t do
        if flush[f].live & flush[f].ns = n & (FAULT = 3 | flush[f].count > 0) & seq_after(flush[f].flushes_since, entry[t].flushes_since) then
          assert flush[f].count > 0 "flush count underflow";
          flush[f].count := flush[f].count - 1;
        end;
        if flush[f].live then
          flush[f].earlier[t] := false;
        end;
      end;
    end;
  end;

  -- stage B takes the entry, and its clear joins the port below
  if admit.valid then
    t := admit.tag;
    n := admit.ns;
    entry[t].live := true;
    entry[t].ns := n;
    entry[t].chunks := admit.chunks;
    entry[t].flushes_since := 0;
    entry[t].landed := false;
    entry[t].age := 0;
    entry[t].sent := none();
    entry[t].processed := none();
    unlanded[n] := unlanded[n] + 1;
  end;

  -- port control
  candidate_valid := event_count > 0;
  if candidate_valid then
    candidate := event_queue[0];
    if data_stage.valid then
      candidate_follows := candidate.tag = data_stage.tag;
    else
      candidate_follows := merge_stage.valid & candidate.tag = merge_stage.tag;
    end;
  else
    undefine candidate;
    candidate_follows := false;
  end;

  if FAULT = 5 then
    -- fault 5 leaves the follower test out of the write-back
    write_back := merge_stage.valid & !data_stage.valid;
  else
    write_back := merge_stage.valid & !(data_stage.valid & data_stage.follows);
  end;

  queued := clear_count;
  clear_pending := queued > 0 | admit.valid;
  -- fault 6 never turns a clear urgent, so landings of other writes can hold it off
  clear_urgent := clear_wait >= CLEAR_WAIT & FAULT != 6;
  if FAULT = 1 then
    -- fault 1 lets a read pass a write-back and get the word from before it
    landing_read := candidate_valid & !candidate_follows & !clear_urgent;
  else
    landing_read := candidate_valid & !candidate_follows & !write_back & !clear_urgent;
  end;
  clear_go := clear_pending & !write_back & !landing_read;
  event_issue := landing_read | (candidate_valid & candidate_follows);

  cover "follower issues while the port is taken" event_issue & candidate_follows & (write_back | clear_go);
  cover "follower of the event in the merge stage" event_issue & candidate_follows & !data_stage.valid;
  cover "read waits for a write-back" candidate_valid & !candidate_follows & write_back;
  cover "read waits for an admission clear" candidate_valid & !candidate_follows & !write_back & clear_go;
  cover "landing read goes ahead of a queued clear" landing_read & queued > 0;
  cover "urgent clear goes ahead of a landing read after a write-back" candidate_valid & !candidate_follows & clear_go & clear_wait > CLEAR_WAIT;

  -- bitmap read, which sees the word from before this cycle's write
  if event_issue then
    t := candidate.tag;
    assert !clear_queued(t) "landing before the admission clear";
    next_data.valid := true;
    next_data.follows := candidate_follows;
    next_data.tag := t;
    next_data.chunk := candidate.chunk;
    if !candidate_follows then
      next_data.word := bitmap[t];
    end;
    for i: event_index_t do
      if i + 1 < event_count then
        event_queue[i] := event_queue[i + 1];
      end;
    end;
    undefine event_queue[event_count - 1];
    event_count := event_count - 1;
  end;

  -- merge, forward and write-back
  cover "merge skips its write-back for a follower" merge_stage.valid & !write_back;
  if merge_stage.valid then
    t := merge_stage.tag;
    if merge_stage.follows & FAULT != 4 then
      merged := forward_word;
    else
      -- fault 4 merges a follower over the read word
      merged := read_word;
    end;
    assert !merged[merge_stage.chunk] "chunk merged twice";
    merged[merge_stage.chunk] := true;
    forward_word := merged;
    if write_back then
      bitmap[t] := merged;
    end;
    assert !entry[t].processed[merge_stage.chunk] "chunk landed twice";
    entry[t].processed[merge_stage.chunk] := true;
    next_event.valid := true;
    next_event.tag := t;
    next_event.landed := all_set(merged);
  end;

  -- data stage to merge stage
  if data_stage.valid then
    next_merge.valid := true;
    next_merge.follows := data_stage.follows;
    next_merge.tag := data_stage.tag;
    next_merge.chunk := data_stage.chunk;
    if !data_stage.follows then
      read_word := data_stage.word;
    end;
  end;

  -- admission clear, which bypasses an empty queue
  cover "admission clear beside a follower merge" merge_stage.valid & !write_back & clear_go;
  if clear_go then
    if queued > 0 then
      clear_head := clear_queue[0];
      for i: clear_index_t do
        if i + 1 < clear_count then
          clear_queue[i] := clear_queue[i + 1];
        end;
      end;
      undefine clear_queue[clear_count - 1];
      clear_count := clear_count - 1;
    else
      clear_head.tag := admit.tag;
      clear_head.chunks := admit.chunks;
    end;
    bitmap[clear_head.tag] := clear_word(clear_head.chunks);
  end;
  if admit.valid & !(clear_go & queued = 0) then
    assert queued < CLEAR_DEPTH "clear queue overflow";
    clear_queue[clear_count].tag := admit.tag;
    clear_queue[clear_count].chunks := admit.chunks;
    clear_count := clear_count + 1;
  end;
  assert !(clear_urgent & !clear_go & clear_wait = CLEAR_WAIT + 2) "urgent clear held past two write-backs";
  if clear_go | queued = 0 then
    clear_wait := 0;
  elsif clear_wait < CLEAR_WAIT + 2 then
    clear_wait := clear_wait + 1;
  end;

  -- descriptor read of the head B response
  cover "descriptor read waits for an ingress write" b_count > 0 & desc_write;
  if b_count > 0 & !desc_write & land_ready then
    head := b_fifo[0];
    assert slot[head].state = SLOT_RESPONDED "B response for a slot with no burst";
    next_landing.valid := true;
    next_landing.tag := slot[head].desc.tag;
    next_landing.chunk := slot[head].desc.chunk;
    assert entry[next_landing.tag].live "B response for a write that is not live";
    undefine slot[head].desc;
    slot[head].state := SLOT_FREE;
    for i: b_index_t do
      if i + 1 < b_count then
        b_fifo[i] := b_fifo[i + 1];
      end;
    end;
    undefine b_fifo[b_count - 1];
    b_count := b_count - 1;
  end;
  cover "landings of one write in consecutive cycles"
    landing.valid & next_landing.valid & landing.tag = next_landing.tag;

  -- land_valid into the event queue
  if landing.valid then
    assert event_count < EVENT_DEPTH "event queue overflow";
    event_queue[event_count].tag := landing.tag;
    event_queue[event_count].chunk := landing.chunk;
    event_count := event_count + 1;
  end;
  landing := next_landing;
  data_stage := next_data;
  merge_stage := next_merge;
  event_stage := next_event;

  -- cmd_ready is a flop, so the sum also counts the command that it may let
  -- in during this cycle
  in_flight := queued;
  if admit.valid then
    in_flight := in_flight + 1;
  end;
  if alloc.valid then
    in_flight := in_flight + 1;
  end;
  if cmd_ready then
    in_flight := in_flight + 1;
  end;
  clear_room := in_flight <= CLEAR_DEPTH - 1;
  cover "command held back by the clear queue" !clear_room & queued > 0 & tag_free();
  cmd_ready := clear_room;
  admit := alloc;
  undefine alloc;
  alloc.valid := false;

  for w: tag_t do
    if entry[w].live & entry[w].age < FIRST_DESCRIPTOR then
      entry[w].age := entry[w].age + 1;
    end;
  end;

  -- Drop dead words to keep the state space small. Fault 4 reads a stale
  -- read word, so it keeps that one.
  if !(merge_stage.valid & !merge_stage.follows) & FAULT != 4 then
    undefine read_word;
  end;
  if !forward_live() then
    undefine forward_word;
  end;
end;

procedure release_write(t: tag_t);
begin
  undefine entry[t];
  entry[t].live := false;
  undefine bitmap[t];
end;

procedure release_flush(f: flush_t);
begin
  undefine flush[f];
  flush[f].live := false;
end;

startstate
begin
  for t: tag_t do
    release_write(t);
  end;
  for f: flush_t do
    release_flush(f);
  end;
  for n: ns_t do
    unlanded[n] := 0;
  end;
  for s: slot_t do
    slot[s].state := SLOT_FREE;
    undefine slot[s].desc;
  end;
  undefine b_fifo;
  b_count := 0;
  undefine landing;
  landing.valid := false;
  undefine event_queue;
  event_count := 0;
  undefine clear_queue;
  clear_count := 0;
  clear_wait := 0;
  cmd_ready := false;
  undefine alloc;
  alloc.valid := false;
  undefine admit;
  admit.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine merge_stage;
  merge_stage.valid := false;
  undefine read_word;
  undefine forward_word;
  undefine event_stage;
  event_stage.valid := false;
end;

-- cycles

rule "cycle"
  b_count > 0 | landing.valid | event_count > 0 | clear_count > 0
  | data_stage.valid | merge_stage.valid | event_stage.valid
  | alloc.valid | admit.valid | !cmd_ready | aging()
==>
begin
  landing_cycle(false);
end;

ruleset s: slot_t do
  rule "cycle with a B response"
    slot[s].state = SLOT_BURST & b_count < B_DEPTH
  ==>
  begin
    landing_cycle(false);
    slot[s].state := SLOT_RESPONDED;
    b_fifo[b_count] := s;
    b_count := b_count + 1;
  end;
end;

ruleset t: tag_t; c: chunk_t; s: slot_t do
  rule "cycle with a descriptor write"
    entry[t].live & entry[t].age = FIRST_DESCRIPTOR & c < entry[t].chunks & !entry[t].sent[c]
    & slot[s].state = SLOT_FREE
  ==>
  begin
    landing_cycle(true);
    slot[s].state := SLOT_BURST;
    slot[s].desc.tag := t;
    slot[s].desc.chunk := c;
    entry[t].sent[c] := true;
  end;
end;

ruleset t: tag_t; n: ns_t; c: chunks_t do
  rule "cycle with a write command"
    cmd_ready & !tag_taken(t)
  ==>
  begin
    landing_cycle(false);
    alloc.valid := true;
    alloc.tag := t;
    alloc.ns := n;
    alloc.chunks := c;
  end;
end;

ruleset f: flush_t; n: ns_t do
  rule "cycle with a flush admission"
    !flush[f].live & !admit.valid
  ==>
  var before_landing: 0..TAGS;
  begin
    cover "flush admitted as a write of its namespace lands"
      event_stage.valid & event_stage.landed & entry[event_stage.tag].ns = n;
    before_landing := unlanded[n];
    landing_cycle(false);

    for t: tag_t do
      if entry[t].live & entry[t].ns = n then
        entry[t].flushes_since := (entry[t].flushes_since + 1) % SEQ_MOD;
      end;
    end;
    for g: flush_t do
      if flush[g].live & flush[g].ns = n then
        flush[g].flushes_since := (flush[g].flushes_since + 1) % SEQ_MOD;
      end;
    end;

    -- the count is loaded after this cycle's landing, and that landing leaves the new flush alone
    flush[f].live := true;
    flush[f].ns := n;
    flush[f].count := (FAULT = 2 ? before_landing : unlanded[n]);
    flush[f].flushes_since := 0;
    for t: tag_t do
      flush[f].earlier[t] := entry[t].live & entry[t].ns = n & !entry[t].landed;
    end;
  end;
end;

ruleset t: tag_t do
  rule "cycle with a write grant"
    entry[t].live & entry[t].landed
  ==>
  begin
    landing_cycle(false);
    release_write(t);
  end;
end;

ruleset f: flush_t do
  rule "cycle with a flush grant"
    flush[f].live & flush[f].count = 0
  ==>
  begin
    for t: tag_t do
      assert !flush[f].earlier[t] "flush granted before an earlier write landed";
    end;
    landing_cycle(false);
    release_flush(f);
  end;
end;

-- invariants

invariant "no lost update"
  forall t: tag_t do
    (entry[t].live & !clear_queued(t)) -> word_up_to_date(t)
  end;

invariant "landed flag rises exactly when every chunk bit is set"
  forall t: tag_t do
    entry[t].live ->
      (entry[t].landed = (full_for(entry[t].processed, entry[t].chunks) & !landing_pending(t)))
  end;

invariant "namespace counter equals unlanded writes"
  forall n: ns_t do
    unlanded[n] = unlanded_writes(n)
  end;

invariant "flush count equals earlier unlanded writes"
  forall f: flush_t do
    flush[f].live -> flush[f].count = earlier_writes(f)
  end;

-- progress

ruleset t: tag_t do
  liveness "write lands" !entry[t].live | entry[t].landed;
end;

ruleset f: flush_t do
  liveness "flush count reaches zero" !flush[f].live | flush[f].count = 0;
end;
