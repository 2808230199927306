-- ============================================================================
-- qsf_pipeline.m  Slice pipeline, walker and tracker, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  HOSTS             : 2;
  LINES             : 4;
  VICTIMS           : 1;
  TRACKER           : 2;
  REQUESTS          : 3;
  SEED_WRITES       : 1;

  -- Cycles from an eviction to the earliest completion that frees it.
  ROUND_TRIP        : 3;

  -- A safety-only run turns the drain check off, because that check takes
  -- most of the run time.
  CHECK_DRAIN       : true;

  -- Restarts after which new requests are held. The design holds after two;
  -- the model holds after one so that three requests reach the hold.
  HOLD_AFTER        : 1;

  -- Each switch turns one fix on. With a switch false the model runs the
  -- pipeline as it stood before the fix.
  RESERVE_WALK      : true;   -- candidates reserved, restart on a write
  DECIDE_WHEN_CLEAR : true;   -- no decision while S0..S3 use a chain slot
  KEEP_TRACKER      : true;   -- entry kept until its lookups leave S3
  SLOT_BYPASS       : true;   -- S3 writes bypassed by slot, not by line
  MOVE_BYPASS       : true;   -- decided moves bypassed by slot as well
  RETRY_UNDECIDED   : true;   -- line of an undecided walk answered RETRY
  HOLD_OUTSIDE      : true;   -- held request stays out of S0
  SEED_WHEN_IDLE    : true;   -- seed write needs an idle slice
  FRESH_WINS        : true;   -- a refreshed word beats the tracker's copy

-- ============================================================================
-- Types
-- ============================================================================

type
  host_t      : scalarset(HOSTS);
  line_t      : 0..LINES-1;
  way_t       : 0..1;
  slot_t      : 0..3;
  seed_t      : 0..1;
  index_t     : 0..TRACKER-1;
  candidate_t : 0..3;
  buffer_t    : 0..VICTIMS-1;
  hosts_t     : array [host_t] of boolean;

  op_t        : enum {READ_SHARED, RELEASE};
  phase_t     : enum {IDLE, READ_FIRST, READ_SECOND, DECIDE, WAIT_VICTIM, WRITE};

  word_t : record
    valid   : boolean;
    line    : line_t;
    sharers : hosts_t;
  end;

  input_t : record
    valid : boolean;
    line  : line_t;
    op    : op_t;
    host  : host_t;
  end;

  request_t : record
    valid     : boolean;
    line      : line_t;
    op        : op_t;
    host      : host_t;
    seed      : seed_t;
    word      : array [way_t] of word_t;
    fresh     : array [way_t] of boolean;
    matched   : boolean;
    match     : index_t;
    in_victim : boolean;
  end;

  pending_t : record
    valid  : boolean;
    line   : line_t;
    word   : word_t;
    dest   : slot_t;
    landed : boolean;
  end;

  walker_t : record
    phase    : phase_t;
    line     : line_t;
    host     : host_t;
    seed     : seed_t;
    copy     : array [candidate_t] of word_t;
    restarts : 0..HOLD_AFTER;
  end;

  victim_t : record
    valid   : boolean;
    line    : line_t;
    sharers : hosts_t;
    age     : 0..ROUND_TRIP-1;
  end;

  write_t : record
    valid : boolean;
    slot  : slot_t;
    word  : word_t;
    line  : line_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  sram             : array [slot_t] of word_t;
  stage            : array [0..3] of request_t;
  walker           : walker_t;
  tracker          : array [index_t] of pending_t;
  victim           : array [buffer_t] of victim_t;
  seed             : seed_t;

  -- reference directory, updated in request order
  truth            : array [line_t] of hosts_t;

  requests_left    : 0..REQUESTS;
  seed_writes_left : 0..SEED_WRITES;

-- ============================================================================
-- Hashes
-- ============================================================================

-- Lines 0 and 1 (and 4, when present) live in slots 0 and 2, lines 2 and 3
-- in slots 0 and 3, so slot 0 is contended, an entry in slot 0 can move to
-- slot 3, and a third line evicts. Seed 1 moves way 0 to set 1.
function set_of(l : line_t; w : way_t; s : seed_t) : 0..1;
begin
  if w = 0 then
    return s;
  end;
  if l = 2 | l = 3 then
    return 1;
  end;
  return 0;
end;

function slot_of(l : line_t; w : way_t; s : seed_t) : slot_t;
begin
  return w * 2 + set_of(l, w, s);
end;

function way_of(s : slot_t) : way_t;
begin
  return s / 2;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_word(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pending(var p : pending_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_victim(b : buffer_t);
begin
  undefine victim[b];
  victim[b].valid := false;
end;

function in_victim_buffer(l : line_t) : boolean;
begin
  return exists b : buffer_t do victim[b].valid & victim[b].line = l end;
end;

function victim_buffer_full() : boolean;
begin
  return forall b : buffer_t do victim[b].valid end;
end;

function victim_buffer_empty() : boolean;
begin
  return forall b : buffer_t do !victim[b].valid end;
end;

procedure clear_walker();
begin
  undefine walker;
  walker.phase := IDLE;
end;

function none_set(s : hosts_t) : boolean;
begin
  return forall h : host_t do !s[h] end;
end;

function same_hosts(a : hosts_t; b : hosts_t) : boolean;
begin
  return forall h : host_t do a[h] = b[h] end;
end;

function tracker_dest(s : slot_t) : boolean;
begin
  return exists i : index_t do tracker[i].valid & tracker[i].dest = s end;
end;

function tracker_free() : 0..TRACKER;
var
  n : 0..TRACKER;
begin
  n := 0;
  for i : index_t do
    if !tracker[i].valid then n := n + 1; end;
  end;
  return n;
end;

function valid_count() : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for s : slot_t do
    if sram[s].valid then n := n + 1; end;
  end;
  return n;
end;

function reads_slot(r : request_t; s : slot_t) : boolean;
begin
  return r.valid & (slot_of(r.line, 0, r.seed) = s | slot_of(r.line, 1, r.seed) = s);
end;

function pipeline_empty() : boolean;
begin
  return forall k : 0..3 do !stage[k].valid end;
end;

function undecided() : boolean;
begin
  return walker.phase = READ_FIRST | walker.phase = READ_SECOND
       | walker.phase = DECIDE | walker.phase = WAIT_VICTIM;
end;

-- The held request waits outside when HOLD_OUTSIDE, else in S0.
function holding() : boolean;
begin
  return walker.phase != IDLE & walker.restarts = HOLD_AFTER;
end;

-- ============================================================================
-- Walk candidates
-- ============================================================================

-- Candidates 0 and 1 are the new line's own slots. Candidate 2 is the way-1
-- slot of the entry in candidate 0, candidate 3 the way-0 slot of the entry
-- in candidate 1.
function candidate_slot(c : candidate_t) : slot_t;
begin
  switch c
  case 0: return slot_of(walker.line, 0, walker.seed);
  case 1: return slot_of(walker.line, 1, walker.seed);
  case 2: return slot_of(walker.copy[0].line, 1, walker.seed);
  else    return slot_of(walker.copy[1].line, 0, walker.seed);
  end;
end;

-- A second-level candidate exists when its parent is occupied and the slot
-- is not already a first-level candidate.
function candidate_exists(c : candidate_t) : boolean;
begin
  switch c
  case 0, 1: return true;
  case 2:    return walker.copy[0].valid & candidate_slot(2) != candidate_slot(1);
  else       return walker.copy[1].valid & candidate_slot(3) != candidate_slot(0);
  end;
end;

function candidate_free(c : candidate_t) : boolean;
begin
  return candidate_exists(c) & !walker.copy[c].valid & !tracker_dest(candidate_slot(c));
end;

function any_free() : boolean;
begin
  return exists c : candidate_t do candidate_free(c) end;
end;

function victim_eligible(c : candidate_t) : boolean;
begin
  return candidate_exists(c) & walker.copy[c].valid;
end;

-- Slots that the walk writes: the new line's slot and the moved entry's.
function chain_has(c : candidate_t; s : slot_t) : boolean;
var
  first : candidate_t;
begin
  if c >= 2 then first := c - 2; else first := c; end;
  return s = candidate_slot(first) | (c >= 2 & s = candidate_slot(c));
end;

-- The candidate the decision acts on: the first free one, else victim v.
function target(v : candidate_t) : candidate_t;
begin
  for c : candidate_t do
    if candidate_free(c) then return c; end;
  end;
  return v;
end;

-- A slot is reserved from the cycle in which the walker reads it, because
-- the read returns the word from before a write issued in that cycle.
function reserved(s : slot_t) : boolean;
begin
  switch walker.phase
  case READ_FIRST:
    return s = candidate_slot(0) | s = candidate_slot(1);
  case READ_SECOND:
    return s = candidate_slot(0) | s = candidate_slot(1)
         | (candidate_exists(2) & s = candidate_slot(2))
         | (candidate_exists(3) & s = candidate_slot(3));
  case DECIDE:
    return exists c : candidate_t do candidate_exists(c) & s = candidate_slot(c) end;
  else
    return false;
  end;
end;

function deciding() : boolean;
begin
  return walker.phase = DECIDE
       | (walker.phase = READ_SECOND & !candidate_exists(2) & !candidate_exists(3));
end;

function victim_ok(v : candidate_t) : boolean;
begin
  if deciding() & !any_free()
     & exists c : candidate_t do victim_eligible(c) end then
    return victim_eligible(v);
  end;
  return v = 0;
end;

-- ============================================================================
-- Bypass
-- ============================================================================

-- Without the slot bypass an S3 write reaches only a request to its own line
-- and a move reaches none, which leaves moves to the tracker.
procedure bypass(var r : request_t; w : write_t; from_s3 : boolean);
begin
  if r.valid & w.valid then
    for k : way_t do
      if slot_of(r.line, k, r.seed) = w.slot then
        if (from_s3 & (SLOT_BYPASS | w.line = r.line)) | (!from_s3 & MOVE_BYPASS) then
          r.word[k]  := w.word;
          r.fresh[k] := true;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure clock(input : input_t; complete : 0..VICTIMS; v : candidate_t;
                seed_write : boolean);
var
  r           : request_t;
  view        : array [way_t] of word_t;
  hit         : boolean;
  hit_way     : way_t;
  free_way    : way_t;
  free_found  : boolean;
  seen        : hosts_t;
  retry       : boolean;
  start_walk  : boolean;
  s3_write    : write_t;
  walk_write  : array [index_t] of write_t;
  next_stage  : array [0..3] of request_t;
  c           : candidate_t;
  first       : candidate_t;
  blocked     : boolean;
  wait_victim : boolean;
  needed      : 0..2;
  evicting    : boolean;
  free_index  : index_t;
  entry       : word_t;
  referenced  : boolean;
  evicted     : array [buffer_t] of boolean;
  entry_index  : buffer_t;
begin
  for b : buffer_t do evicted[b] := false; end;
  undefine s3_write;
  s3_write.valid := false;
  for i : index_t do
    undefine walk_write[i];
    walk_write[i].valid := false;
  end;
  start_walk := false;

  -- S2 and S0 compares use the victim buffer and tracker of this cycle
  next_stage[3] := stage[2];
  if stage[2].valid then
    next_stage[3].in_victim := in_victim_buffer(stage[2].line);
  end;
  next_stage[2] := stage[1];

  if !HOLD_OUTSIDE & holding() then
    clear_request(next_stage[1]);
    next_stage[0] := stage[0];
  else
    next_stage[1] := stage[0];
    if stage[0].valid then
      for k : way_t do
        next_stage[1].word[k]  := sram[slot_of(stage[0].line, k, stage[0].seed)];
        next_stage[1].fresh[k] := false;
      end;
      next_stage[1].matched := false;
      for i : index_t do
        if tracker[i].valid & !next_stage[1].matched then
          if tracker[i].line = stage[0].line then
            next_stage[1].matched := true;
            next_stage[1].match   := i;
          end;
        end;
      end;
    end;
    clear_request(next_stage[0]);
  end;

  -- S3: hit select, update, fill
  r := stage[3];
  if r.valid then
    -- A write that landed after the SRAM read is newer than the tracker's
    -- copy, so the forward only replaces a word that no write has refreshed.
    view := r.word;
    if r.matched then
      if tracker[r.match].valid then
        if !(FRESH_WINS & r.fresh[way_of(tracker[r.match].dest)]) then
          assert tracker[r.match].line = r.line "forwarded entry belongs to the lookup's line";
          view[way_of(tracker[r.match].dest)] := tracker[r.match].word;
        end;
      end;
    end;

    retry := r.in_victim | (RETRY_UNDECIDED & undecided() & walker.line = r.line);

    if !retry then
      hit := false;
      for k : way_t do
        if view[k].valid then
          if view[k].line = r.line then
            assert !hit "line found in both ways";
            hit     := true;
            hit_way := k;
          end;
        end;
      end;

      for h : host_t do seen[h] := false; end;
      if hit then seen := view[hit_way].sharers; end;
      assert same_hosts(seen, truth[r.line]) "lookup sees the latest write";

      if hit then
        entry := view[hit_way];
        if r.op = READ_SHARED then
          entry.sharers[r.host] := true;
        else
          entry.sharers[r.host] := false;
          if none_set(entry.sharers) then clear_word(entry); end;
        end;
        s3_write.valid := true;
        s3_write.slot  := slot_of(r.line, hit_way, r.seed);
        s3_write.word  := entry;
        s3_write.line  := r.line;
        truth[r.line][r.host] := r.op = READ_SHARED;

      elsif r.op = READ_SHARED then
        free_found := false;
        for k : way_t do
          if !free_found & !view[k].valid & !tracker_dest(slot_of(r.line, k, r.seed)) then
            free_found := true;
            free_way   := k;
          end;
        end;

        if free_found then
          clear_word(entry);
          entry.valid := true;
          entry.line  := r.line;
          for h : host_t do entry.sharers[h] := false; end;
          entry.sharers[r.host] := true;
          s3_write.valid := true;
          s3_write.slot  := slot_of(r.line, free_way, r.seed);
          s3_write.word  := entry;
          s3_write.line  := r.line;
          truth[r.line][r.host] := true;
        -- An insert that finds the walker busy is answered RETRY.
        elsif walker.phase = IDLE then
          start_walk := true;
        end;
      end;
    end;
  end;

  -- Walker
  if walker.phase = WRITE then
    for i : index_t do
      if tracker[i].valid & !tracker[i].landed then
        walk_write[i].valid := true;
        walk_write[i].slot  := tracker[i].dest;
        walk_write[i].word  := tracker[i].word;
        walk_write[i].line  := tracker[i].line;
        tracker[i].landed   := true;
      end;
    end;
    clear_walker();

  elsif RESERVE_WALK & s3_write.valid & reserved(s3_write.slot) then
    walker.phase := READ_FIRST;
    for k : candidate_t do clear_word(walker.copy[k]); end;
    if walker.restarts < HOLD_AFTER then walker.restarts := walker.restarts + 1; end;

  elsif walker.phase = READ_FIRST then
    walker.copy[0] := sram[candidate_slot(0)];
    walker.copy[1] := sram[candidate_slot(1)];
    walker.phase   := READ_SECOND;

  elsif walker.phase = READ_SECOND & (candidate_exists(2) | candidate_exists(3)) then
    for k : 2..3 do
      if candidate_exists(k) then
        walker.copy[k] := sram[candidate_slot(k)];
      end;
    end;
    walker.phase := DECIDE;

  elsif walker.phase = WAIT_VICTIM then
    if !victim_buffer_full() then
      walker.phase := READ_FIRST;
    end;

  -- With no second-level slot to read the walk decides at once.
  elsif walker.phase = DECIDE | walker.phase = READ_SECOND then
    evicting    := !any_free();
    wait_victim := false;
    blocked     := evicting & !(exists k : candidate_t do victim_eligible(k) end);

    if !blocked then
      c := target(v);
      if c >= 2 then first := c - 2; needed := 2; else first := c; needed := 1; end;

      if tracker_free() < needed then
        blocked := true;
      end;

      if DECIDE_WHEN_CLEAR then
        for k : 0..3 do
          for s : slot_t do
            if chain_has(c, s) & reads_slot(stage[k], s) then
              blocked := true;
            end;
          end;
        end;
      end;

      if evicting & victim_buffer_full() then
        blocked     := true;
        wait_victim := RESERVE_WALK;
      end;
    end;

    if wait_victim then
      walker.phase := WAIT_VICTIM;
      for k : candidate_t do clear_word(walker.copy[k]); end;

    elsif !blocked then
      -- victim
      if evicting then
        assert same_hosts(walker.copy[c].sharers, truth[walker.copy[c].line])
          "victim snooped with its current sharers";
        entry_index := 0;
        for b : buffer_t do
          if !victim[b].valid then entry_index := b; end;
        end;
        victim[entry_index].valid   := true;
        victim[entry_index].line    := walker.copy[c].line;
        victim[entry_index].sharers := walker.copy[c].sharers;
        victim[entry_index].age     := 0;
        evicted[entry_index]        := true;
        for h : host_t do truth[walker.copy[c].line][h] := false; end;
      end;

      -- moved entry
      if c >= 2 then
        free_index := 0;
        for i : index_t do
          if !tracker[i].valid then free_index := i; end;
        end;
        tracker[free_index].valid  := true;
        tracker[free_index].line   := walker.copy[first].line;
        tracker[free_index].word   := walker.copy[first];
        tracker[free_index].dest   := candidate_slot(c);
        tracker[free_index].landed := false;
      end;

      -- new entry
      free_index := 0;
      for i : index_t do
        if !tracker[i].valid then free_index := i; end;
      end;
      clear_word(entry);
      entry.valid := true;
      entry.line  := walker.line;
      for h : host_t do entry.sharers[h] := false; end;
      entry.sharers[walker.host] := true;
      tracker[free_index].valid  := true;
      tracker[free_index].line   := walker.line;
      tracker[free_index].word   := entry;
      tracker[free_index].dest   := candidate_slot(first);
      tracker[free_index].landed := false;
      truth[walker.line][walker.host] := true;

      for k : candidate_t do clear_word(walker.copy[k]); end;
      walker.phase := WRITE;
    end;
  end;

  if start_walk then
    walker.phase    := READ_SECOND;
    walker.line     := r.line;
    walker.host     := r.host;
    walker.seed     := r.seed;
    walker.restarts := 0;
    walker.copy[0]  := view[0];
    walker.copy[1]  := view[1];
    clear_word(walker.copy[2]);
    clear_word(walker.copy[3]);
  end;

  for i : index_t do
    if walk_write[i].valid & s3_write.valid then
      assert walk_write[i].slot != s3_write.slot "S3 and a move write one slot";
    end;
  end;

  -- new request
  if input.valid then
    assert !next_stage[0].valid & !seed_write "request not taken";
    next_stage[0].valid := true;
    next_stage[0].line  := input.line;
    next_stage[0].op    := input.op;
    next_stage[0].host  := input.host;
    next_stage[0].seed  := seed;
    requests_left := requests_left - 1;
  end;

  -- writes of this cycle reach every request that has read its slots
  for k : 1..3 do
    bypass(next_stage[k], s3_write, true);
    for i : index_t do
      bypass(next_stage[k], walk_write[i], false);
    end;
  end;

  -- SRAM writes land
  if s3_write.valid then
    sram[s3_write.slot] := s3_write.word;
  end;
  for i : index_t do
    if walk_write[i].valid then
      sram[walk_write[i].slot] := walk_write[i].word;
    end;
  end;

  stage := next_stage;

  -- a landed entry frees once no lookup in S1..S3 points at it
  for i : index_t do
    if tracker[i].valid & tracker[i].landed then
      referenced := false;
      if KEEP_TRACKER then
        for k : 1..3 do
          if stage[k].valid then
            if stage[k].matched then
              if stage[k].match = i then referenced := true; end;
            end;
          end;
        end;
      end;
      if !referenced then clear_pending(tracker[i]); end;
    end;
  end;

  for b : buffer_t do
    if complete = b + 1 then
      clear_victim(b);
    elsif victim[b].valid & !evicted[b] & victim[b].age < ROUND_TRIP - 1 then
      victim[b].age := victim[b].age + 1;
    end;
  end;

  if seed_write then
    seed := 1 - seed;
    seed_writes_left := seed_writes_left - 1;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Every directory that holds each line at most once, in one of its own
-- slots, with one host as sharer. Host symmetry covers the other host.
ruleset e0 : 0..LINES; e1 : 0..LINES; e2 : 0..LINES; e3 : 0..LINES do
  startstate "directory"
  var
    content : array [slot_t] of 0..LINES;
    first   : boolean;
  begin
    content[0] := e0;
    content[1] := e1;
    content[2] := e2;
    content[3] := e3;
    seed := 0;

    -- an illegal directory starts empty and merges with the empty start
    for s : slot_t do
      if content[s] < LINES then
        if slot_of(content[s], way_of(s), 0) != s then
          for t : slot_t do content[t] := LINES; end;
        end;
      end;
    end;
    for s : slot_t do
      for t : slot_t do
        if s != t & content[s] < LINES & content[s] = content[t] then
          for u : slot_t do content[u] := LINES; end;
        end;
      end;
    end;

    for l : line_t do
      for h : host_t do truth[l][h] := false; end;
    end;

    for s : slot_t do
      clear_word(sram[s]);
      if content[s] < LINES then
        sram[s].valid := true;
        sram[s].line  := content[s];
        first := true;
        for h : host_t do
          sram[s].sharers[h] := first;
          truth[content[s]][h] := first;
          first := false;
        end;
      end;
    end;

    for k : 0..3 do clear_request(stage[k]); end;
    clear_walker();
    for i : index_t do clear_pending(tracker[i]); end;
    for b : buffer_t do clear_victim(b); end;
    requests_left    := REQUESTS;
    seed_writes_left := SEED_WRITES;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- The choice is the victim of an eviction, free in the model because age
-- is left out.
function choice_ok(choice : candidate_t) : boolean;
begin
  return victim_ok(choice);
end;

function seed_write_ok() : boolean;
begin
  return seed_writes_left > 0 & valid_count() = 0
       & (!SEED_WHEN_IDLE
          | (pipeline_empty() & walker.phase = IDLE
             & forall i : index_t do !tracker[i].valid end));
end;

-- Completion k frees victim-buffer entry k - 1, and 0 frees none.
function completion_ok(complete : 0..VICTIMS) : boolean;
begin
  if complete = 0 then
    return true;
  end;
  return victim[complete - 1].valid & victim[complete - 1].age = ROUND_TRIP - 1;
end;

ruleset choice : candidate_t; complete : 0..VICTIMS do

  rule "cycle"
    choice_ok(choice) & completion_ok(complete)
  ==>
  var
    input : input_t;
  begin
    undefine input;
    input.valid := false;
    clock(input, complete, choice, false);
  end;

  rule "cycle with seed write"
    seed_write_ok() & choice_ok(choice) & completion_ok(complete)
  ==>
  var
    input : input_t;
  begin
    undefine input;
    input.valid := false;
    clock(input, complete, choice, true);
  end;

  ruleset l : line_t; o : op_t; h : host_t do
    rule "cycle with request"
      requests_left > 0
      & !(HOLD_OUTSIDE & holding())
      & (!stage[0].valid | !holding())
      & choice_ok(choice) & completion_ok(complete)
    ==>
    var
      input : input_t;
    begin
      input.valid := true;
      input.line  := l;
      input.op    := o;
      input.host  := h;
      clock(input, complete, choice, false);
    end;
  end;

end;

-- ============================================================================
-- Lines and sharers
-- ============================================================================

-- The directory as lookups see it: SRAM words with pending moves laid over.
function effective(s : slot_t) : word_t;
begin
  for i : index_t do
    if tracker[i].valid then
      if !tracker[i].landed & tracker[i].dest = s then
        return tracker[i].word;
      end;
    end;
  end;
  return sram[s];
end;

function copies(l : line_t) : 0..4;
var
  n : 0..4;
  w : word_t;
begin
  n := 0;
  for s : slot_t do
    w := effective(s);
    if w.valid then
      if w.line = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function recorded(l : line_t) : boolean;
begin
  return !none_set(truth[l]);
end;

invariant "no lost line and no duplicate entry"
  forall l : line_t do
    copies(l) = (recorded(l) ? 1 : 0)
  end;

function sharers_recorded(s : slot_t) : boolean;
var
  w : word_t;
begin
  w := effective(s);
  if w.valid then
    return same_hosts(w.sharers, truth[w.line]);
  end;
  return true;
end;

function in_own_slot(s : slot_t) : boolean;
var
  w : word_t;
begin
  w := effective(s);
  if w.valid then
    return slot_of(w.line, way_of(s), seed) = s;
  end;
  return true;
end;

invariant "every sharer recorded"
  forall s : slot_t do sharers_recorded(s) end;

invariant "a victim is out of the directory"
  forall b : buffer_t do victim[b].valid -> !recorded(victim[b].line) end;

invariant "every entry in one of its own slots"
  forall s : slot_t do in_own_slot(s) end;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "the slice can always drain"
  !CHECK_DRAIN
  | pipeline_empty() & walker.phase = IDLE & victim_buffer_empty()
  & forall i : index_t do !tracker[i].valid end;
