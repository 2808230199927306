-- ============================================================================
-- qsf_messages.m  Agent, host and filter message protocol
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  HOSTS            : 2;
  LINES            : 2;
  HOST_QUEUE       : 4;
  SNOOP_QUEUE      : 2;
  COMPLETION_QUEUE : 2;
  RESETS           : 1;

  -- Requests that hosts may start while pre-reset snoops or completions are
  -- still in flight. Once those have drained the state is an ordinary one.
  AFTER_RESET      : 3;

  -- Grant void rule of the agent. 0 keeps every grant, 1 voids the grant of
  -- a request still waiting for its response, 2 voids every grant not yet
  -- sent to the host.
  VOID_SCOPE       : 2;

  -- A voided response still invalidates the sharers that it reports.
  VOID_INVALIDATES : true;

  -- The agent drops completions of snoops sent before a filter core reset.
  DROP_OLD_CMP     : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  host_t       : scalarset(HOSTS);
  line_t       : 0..LINES-1;
  generation_t : 0..1;
  hosts_t      : array [host_t] of boolean;

  copy_t       : enum {NO_COPY, SHARED_COPY, OWNED_COPY};
  op_t         : enum {READ_SHARED, READ_OWN, RELEASE};
  status_t     : enum {MISS, SHARED, OWNED, RETRY};
  phase_t      : enum {IDLE, WAIT_RESPONSE, WAIT_ACKS};
  kind_t       : enum {GRANT_SHARED, GRANT_OWNED, INVALIDATE, DOWNGRADE,
                       BACK_INVALIDATE};

  request_t : record
    valid : boolean;
    host  : host_t;
    op    : op_t;
  end;

  response_t : record
    valid   : boolean;
    status  : status_t;
    sharers : hosts_t;
  end;

  snoop_t : record
    line : line_t;
    gen  : generation_t;
    old  : boolean;
  end;

  snoop_queue_t : record
    count : 0..SNOOP_QUEUE;
    item  : array [0..SNOOP_QUEUE-1] of snoop_t;
  end;

  host_message_t : record
    kind : kind_t;
    line : line_t;
    gen  : generation_t;
    old  : boolean;
  end;

  host_queue_t : record
    count : 0..HOST_QUEUE;
    item  : array [0..HOST_QUEUE-1] of host_message_t;
  end;

  completion_queue_t : record
    count : 0..COMPLETION_QUEUE;
    item  : array [0..COMPLETION_QUEUE-1] of snoop_t;
  end;

  entry_t : record
    valid   : boolean;
    line    : line_t;
    sharers : hosts_t;
    owned   : boolean;
  end;

  victim_t : record
    valid    : boolean;
    line     : line_t;
    gen      : generation_t;
    unsent   : hosts_t;
    awaiting : hosts_t;
  end;

  walk_t : record
    valid : boolean;
    line  : line_t;
    host  : host_t;
    op    : op_t;
  end;

  transaction_t : record
    phase    : phase_t;
    host     : host_t;
    op       : op_t;
    void     : boolean;
    awaiting : hosts_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- filter
  slot        : entry_t;
  victim      : victim_t;
  walk        : walk_t;
  generation  : generation_t;

  -- channels
  req         : array [line_t] of request_t;
  rsp         : array [line_t] of response_t;
  snp         : array [host_t] of snoop_queue_t;
  cmp         : array [host_t] of completion_queue_t;
  to_host     : array [host_t] of host_queue_t;

  -- agent and hosts
  transaction : array [line_t] of transaction_t;
  waiting     : array [host_t] of array [line_t] of boolean;
  copy        : array [host_t] of array [line_t] of copy_t;

  resets_left : 0..RESETS;
  after_reset : 0..AFTER_RESET;

-- ============================================================================
-- Helpers
-- ============================================================================

function allocating(op : op_t) : boolean;
begin
  return op = READ_SHARED | op = READ_OWN;
end;

function none_set(s : hosts_t) : boolean;
begin
  return forall h : host_t do !s[h] end;
end;

function only(s : hosts_t; h : host_t) : boolean;
begin
  return s[h] & forall g : host_t do g = h | !s[g] end;
end;

procedure clear_hosts(var s : hosts_t);
begin
  for h : host_t do s[h] := false; end;
end;

procedure free_slot();
begin
  undefine slot;
  slot.valid := false;
end;

procedure free_victim();
begin
  undefine victim;
  victim.valid := false;
end;

procedure free_walk();
begin
  undefine walk;
  walk.valid := false;
end;

procedure free_request(l : line_t);
begin
  undefine req[l];
  req[l].valid := false;
end;

procedure free_response(l : line_t);
begin
  undefine rsp[l];
  rsp[l].valid := false;
end;

procedure close_transaction(l : line_t);
begin
  undefine transaction[l];
  transaction[l].phase := IDLE;
end;

procedure send_request(l : line_t);
begin
  assert !req[l].valid "second request on one line";
  req[l].valid := true;
  req[l].host  := transaction[l].host;
  req[l].op    := transaction[l].op;
  transaction[l].phase := WAIT_RESPONSE;
  transaction[l].void  := false;
  clear_hosts(transaction[l].awaiting);
end;

procedure push_host(h : host_t; k : kind_t; l : line_t);
begin
  assert to_host[h].count < HOST_QUEUE "host queue overflow";
  to_host[h].item[to_host[h].count].kind := k;
  to_host[h].item[to_host[h].count].line := l;
  to_host[h].count := to_host[h].count + 1;
end;

function host_room(h : host_t; n : 0..HOST_QUEUE) : boolean;
begin
  return to_host[h].count + n <= HOST_QUEUE;
end;

procedure respond(l : line_t; s : status_t; sharers : hosts_t);
begin
  assert !rsp[l].valid "second response on one line";
  rsp[l].valid   := true;
  rsp[l].status  := s;
  rsp[l].sharers := sharers;
end;

-- Place a new line in the slot, which must be free.
procedure insert(l : line_t; h : host_t; op : op_t);
begin
  slot.valid := true;
  slot.line  := l;
  clear_hosts(slot.sharers);
  slot.sharers[h] := true;
  slot.owned := op = READ_OWN;
end;

-- Move the slot's line to the victim buffer, which must be free.
procedure evict();
begin
  victim.valid    := true;
  victim.line     := slot.line;
  victim.gen      := generation;
  victim.unsent   := slot.sharers;
  clear_hosts(victim.awaiting);
  generation      := (generation + 1) % 2;
  free_slot();
end;

function old_in_flight() : boolean;
begin
  return exists h : host_t do
           (exists i : 0..SNOOP_QUEUE-1 do i < snp[h].count & snp[h].item[i].old end)
         | (exists i : 0..COMPLETION_QUEUE-1 do i < cmp[h].count & cmp[h].item[i].old end)
         | (exists i : 0..HOST_QUEUE-1 do
              i < to_host[h].count & to_host[h].item[i].kind = BACK_INVALIDATE
              & to_host[h].item[i].old
            end)
         end;
end;

-- Count a host request against the budget after a reset.
function may_ask() : boolean;
begin
  return !old_in_flight() | after_reset < AFTER_RESET;
end;

procedure count_ask();
begin
  if old_in_flight() then
    after_reset := after_reset + 1;
  else
    after_reset := 0;
  end;
end;

-- ============================================================================
-- Copy tracking
-- ============================================================================

function filter_tracks(h : host_t; l : line_t) : boolean;
begin
  return (slot.valid & slot.line = l & slot.sharers[h])
       | (victim.valid & victim.line = l & (victim.unsent[h] | victim.awaiting[h]));
end;

-- The agent knows of a copy that the filter has dropped while it still owes
-- the copy an invalidation.
function agent_tracks(h : host_t; l : line_t) : boolean;
begin
  if transaction[l].phase = WAIT_ACKS then
    return transaction[l].awaiting[h];
  end;
  if transaction[l].phase = WAIT_RESPONSE & rsp[l].valid then
    return transaction[l].op = READ_OWN & transaction[l].host != h
         & rsp[l].status != RETRY & rsp[l].sharers[h];
  end;
  return false;
end;

function back_invalidate_behind(h : host_t; l : line_t; from : 0..HOST_QUEUE) : boolean;
begin
  for i : 0..HOST_QUEUE-1 do
    if i > from & i < to_host[h].count then
      if to_host[h].item[i].kind = BACK_INVALIDATE & to_host[h].item[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "empty"
begin
  free_slot();
  free_victim();
  free_walk();
  generation := 0;
  for l : line_t do
    free_request(l);
    free_response(l);
    close_transaction(l);
  end;
  for h : host_t do
    undefine snp[h];
    snp[h].count := 0;
    undefine cmp[h];
    cmp[h].count := 0;
    undefine to_host[h];
    to_host[h].count := 0;
    for l : line_t do
      waiting[h][l] := false;
      copy[h][l]    := NO_COPY;
    end;
  end;
  resets_left := RESETS;
  after_reset := 0;
end;

-- ============================================================================
-- Hosts ask the agent
-- ============================================================================

ruleset h : host_t; l : line_t do

  rule "host asks READ_SHARED"
    transaction[l].phase = IDLE & !waiting[h][l] & copy[h][l] = NO_COPY
    & may_ask()
  ==>
  begin
    count_ask();
    transaction[l].host := h;
    transaction[l].op   := READ_SHARED;
    send_request(l);
    waiting[h][l] := true;
  end;

  rule "host asks READ_OWN"
    transaction[l].phase = IDLE & !waiting[h][l] & copy[h][l] != OWNED_COPY
    & may_ask()
  ==>
  begin
    count_ask();
    transaction[l].host := h;
    transaction[l].op   := READ_OWN;
    send_request(l);
    waiting[h][l] := true;
  end;

  -- The host drops its copy before the agent sends the release.
  rule "host releases"
    transaction[l].phase = IDLE & !waiting[h][l] & copy[h][l] != NO_COPY
    & may_ask()
  ==>
  begin
    count_ask();
    copy[h][l] := NO_COPY;
    transaction[l].host := h;
    transaction[l].op   := RELEASE;
    send_request(l);
  end;

end;

-- ============================================================================
-- Filter
-- ============================================================================

ruleset l : line_t do

  rule "filter takes request"
    req[l].valid
  ==>
  var
    h       : host_t;
    op      : op_t;
    sharers : hosts_t;
  begin
    h  := req[l].host;
    op := req[l].op;
    free_request(l);
    clear_hosts(sharers);

    if (victim.valid & victim.line = l) | (walk.valid & walk.line = l) then
      respond(l, RETRY, sharers);

    elsif slot.valid & slot.line = l then
      sharers := slot.sharers;
      if slot.owned then
        respond(l, OWNED, sharers);
      else
        respond(l, SHARED, sharers);
      end;
      switch op
      case READ_SHARED:
        if !(slot.owned & only(slot.sharers, h)) then
          slot.owned := false;
        end;
        slot.sharers[h] := true;
      case READ_OWN:
        clear_hosts(slot.sharers);
        slot.sharers[h] := true;
        slot.owned := true;
      case RELEASE:
        slot.sharers[h] := false;
        if none_set(slot.sharers) then
          free_slot();
        end;
      end;

    elsif !allocating(op) then
      respond(l, MISS, sharers);

    elsif !slot.valid then
      insert(l, h, op);
      respond(l, MISS, sharers);

    elsif !victim.valid then
      evict();
      insert(l, h, op);
      respond(l, MISS, sharers);

    else
      -- No room and the victim buffer is full: the insert waits and
      -- requests behind it keep flowing.
      assert !walk.valid "second waiting insert";
      walk.valid := true;
      walk.line  := l;
      walk.host  := h;
      walk.op    := op;
    end;
  end;

end;

rule "filter places waiting insert"
  walk.valid & (!slot.valid | !victim.valid)
==>
var
  sharers : hosts_t;
begin
  if slot.valid then
    evict();
  end;
  insert(walk.line, walk.host, walk.op);
  clear_hosts(sharers);
  respond(walk.line, MISS, sharers);
  free_walk();
end;

ruleset h : host_t do

  rule "filter sends snoop"
    victim.valid & victim.unsent[h] & snp[h].count < SNOOP_QUEUE
  ==>
  begin
    snp[h].item[snp[h].count].line := victim.line;
    snp[h].item[snp[h].count].gen  := victim.gen;
    snp[h].item[snp[h].count].old  := false;
    snp[h].count := snp[h].count + 1;
    victim.unsent[h]   := false;
    victim.awaiting[h] := true;
  end;

end;

ruleset h : host_t; i : 0..COMPLETION_QUEUE-1 do

  rule "filter takes completion"
    i < cmp[h].count & !(DROP_OLD_CMP & cmp[h].item[i].old)
  ==>
  var
    c : snoop_t;
  begin
    c := cmp[h].item[i];
    for j : 0..COMPLETION_QUEUE-2 do
      if j >= i & j + 1 < cmp[h].count then
        cmp[h].item[j] := cmp[h].item[j + 1];
      end;
    end;
    cmp[h].count := cmp[h].count - 1;
    undefine cmp[h].item[cmp[h].count];

    if victim.valid & victim.gen = c.gen & victim.awaiting[h] then
      victim.awaiting[h] := false;
      if none_set(victim.unsent) & none_set(victim.awaiting) then
        free_victim();
      end;
    else
      -- Counted as stale by the filter. Within one reset period no
      -- completion may be stale.
      assert c.old "completion that no snoop waits for";
    end;
  end;

end;

-- ============================================================================
-- Agent
-- ============================================================================

-- Send the grant, or send the request again when the grant is void.
procedure finish(l : line_t);
var
  h : host_t;
begin
  h := transaction[l].host;
  if transaction[l].void then
    send_request(l);
  else
    if transaction[l].op = READ_OWN then
      push_host(h, GRANT_OWNED, l);
    else
      push_host(h, GRANT_SHARED, l);
    end;
    close_transaction(l);
  end;
end;

ruleset l : line_t do

  rule "agent takes response"
    rsp[l].valid & host_room(transaction[l].host, 1)
    & forall g : host_t do host_room(g, 1) end
  ==>
  var
    h       : host_t;
    targets : hosts_t;
    status  : status_t;
  begin
    assert transaction[l].phase = WAIT_RESPONSE "response that no request waits for";
    h       := transaction[l].host;
    status  := rsp[l].status;
    targets := rsp[l].sharers;
    free_response(l);
    targets[h] := false;
    if transaction[l].op = READ_SHARED & status != OWNED then
      clear_hosts(targets);
    end;

    if status = RETRY then
      send_request(l);
    elsif transaction[l].op = RELEASE then
      close_transaction(l);
    elsif transaction[l].void & !VOID_INVALIDATES then
      send_request(l);
    elsif none_set(targets) then
      finish(l);
    else
      transaction[l].phase    := WAIT_ACKS;
      transaction[l].awaiting := targets;
      for g : host_t do
        if targets[g] then
          if transaction[l].op = READ_OWN then
            push_host(g, INVALIDATE, l);
          else
            push_host(g, DOWNGRADE, l);
          end;
        end;
      end;
    end;
  end;

  rule "agent collects acknowledgements"
    transaction[l].phase = WAIT_ACKS & none_set(transaction[l].awaiting)
    & host_room(transaction[l].host, 1)
  ==>
  begin
    finish(l);
  end;

end;

-- The agent takes every snoop at once, whatever waits on the other channels.
ruleset h : host_t do

  rule "agent takes snoop"
    snp[h].count > 0 & host_room(h, 1)
  ==>
  var
    s : snoop_t;
    l : line_t;
  begin
    s := snp[h].item[0];
    l := s.line;
    for j : 0..SNOOP_QUEUE-2 do
      snp[h].item[j] := snp[h].item[j + 1];
    end;
    snp[h].count := snp[h].count - 1;
    undefine snp[h].item[snp[h].count];

    if transaction[l].phase != IDLE then
      if transaction[l].host = h & allocating(transaction[l].op) then
        if (VOID_SCOPE >= 1 & transaction[l].phase = WAIT_RESPONSE)
         | (VOID_SCOPE >= 2 & transaction[l].phase = WAIT_ACKS) then
          transaction[l].void := true;
        end;
      end;
    end;

    push_host(h, BACK_INVALIDATE, l);
    to_host[h].item[to_host[h].count - 1].gen := s.gen;
    to_host[h].item[to_host[h].count - 1].old := s.old;
  end;

end;

ruleset h : host_t; i : 0..COMPLETION_QUEUE-1 do

  rule "agent drops old completion"
    DROP_OLD_CMP & i < cmp[h].count & cmp[h].item[i].old
  ==>
  begin
    for j : 0..COMPLETION_QUEUE-2 do
      if j >= i & j + 1 < cmp[h].count then
        cmp[h].item[j] := cmp[h].item[j + 1];
      end;
    end;
    cmp[h].count := cmp[h].count - 1;
    undefine cmp[h].item[cmp[h].count];
  end;

end;

-- ============================================================================
-- Host takes agent message
-- ============================================================================

ruleset h : host_t do

  rule "host takes message"
    to_host[h].count > 0
    & (to_host[h].item[0].kind != BACK_INVALIDATE | cmp[h].count < COMPLETION_QUEUE)
  ==>
  var
    m : host_message_t;
    l : line_t;
  begin
    m := to_host[h].item[0];
    l := m.line;
    for j : 0..HOST_QUEUE-2 do
      to_host[h].item[j] := to_host[h].item[j + 1];
    end;
    to_host[h].count := to_host[h].count - 1;
    undefine to_host[h].item[to_host[h].count];

    switch m.kind
    case GRANT_SHARED, GRANT_OWNED:
      assert waiting[h][l] "grant that no host waits for";
      waiting[h][l] := false;
      if m.kind = GRANT_OWNED then
        copy[h][l] := OWNED_COPY;
      else
        copy[h][l] := SHARED_COPY;
      end;

    case INVALIDATE, DOWNGRADE:
      assert transaction[l].phase = WAIT_ACKS & transaction[l].awaiting[h]
        "acknowledgement that the agent does not wait for";
      if m.kind = INVALIDATE then
        copy[h][l] := NO_COPY;
      elsif copy[h][l] = OWNED_COPY then
        copy[h][l] := SHARED_COPY;
      end;
      transaction[l].awaiting[h] := false;

    case BACK_INVALIDATE:
      copy[h][l] := NO_COPY;
      cmp[h].item[cmp[h].count].line := l;
      cmp[h].item[cmp[h].count].gen  := m.gen;
      cmp[h].item[cmp[h].count].old  := m.old;
      cmp[h].count := cmp[h].count + 1;
    end;
  end;

end;

-- ============================================================================
-- Core reset of the filter
-- ============================================================================

-- The hosts' copies of the window are flushed with the reset. Snoops that
-- the agent has taken and their completions survive it.
rule "filter core reset"
  resets_left > 0
==>
var
  kept : host_queue_t;
begin
  resets_left := resets_left - 1;

  free_slot();
  free_victim();
  free_walk();
  generation := 0;

  for l : line_t do
    free_request(l);
    free_response(l);
    close_transaction(l);
  end;

  for h : host_t do
    for l : line_t do
      waiting[h][l] := false;
      copy[h][l]    := NO_COPY;
    end;

    for i : 0..SNOOP_QUEUE-1 do
      if i < snp[h].count then
        snp[h].item[i].old := true;
      end;
    end;

    for i : 0..COMPLETION_QUEUE-1 do
      if i < cmp[h].count then
        cmp[h].item[i].old := true;
      end;
    end;

    undefine kept;
    kept.count := 0;
    for i : 0..HOST_QUEUE-1 do
      if i < to_host[h].count then
        if to_host[h].item[i].kind = BACK_INVALIDATE then
          kept.item[kept.count] := to_host[h].item[i];
          kept.item[kept.count].old := true;
          kept.count := kept.count + 1;
        end;
      end;
    end;
    to_host[h] := kept;
  end;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "never two owners"
  forall l : line_t do
    forall h : host_t do
      forall g : host_t do
        (copy[h][l] = OWNED_COPY & copy[g][l] = OWNED_COPY) -> h = g
      end
    end
  end;

invariant "an owner holds the line alone"
  forall l : line_t do
    forall h : host_t do
      forall g : host_t do
        (copy[h][l] = OWNED_COPY & g != h) -> copy[g][l] = NO_COPY
      end
    end
  end;

-- ============================================================================
-- Tracking
-- ============================================================================

invariant "every copy is tracked"
  forall l : line_t do
    forall h : host_t do
      copy[h][l] != NO_COPY -> (filter_tracks(h, l) | agent_tracks(h, l))
    end
  end;

-- ============================================================================
-- Order
-- ============================================================================

-- An insert is recorded before its response, and stays recorded until a
-- snoop has voided the grant.
invariant "insert recorded before its response"
  forall l : line_t do
    (rsp[l].valid & rsp[l].status = MISS & transaction[l].phase = WAIT_RESPONSE)
    -> (!allocating(transaction[l].op) | transaction[l].void
        | filter_tracks(transaction[l].host, l))
  end;

invariant "every grant in flight is tracked"
  forall h : host_t do
    forall i : 0..HOST_QUEUE-1 do
      (i < to_host[h].count
       & (to_host[h].item[i].kind = GRANT_SHARED | to_host[h].item[i].kind = GRANT_OWNED))
      -> (filter_tracks(h, to_host[h].item[i].line)
          | agent_tracks(h, to_host[h].item[i].line)
          | back_invalidate_behind(h, to_host[h].item[i].line, i))
    end
  end;

-- A line leaves the directory before its first snoop.
invariant "snoop sent after the line left the directory"
  forall h : host_t do
    forall i : 0..SNOOP_QUEUE-1 do
      (i < snp[h].count & !snp[h].item[i].old)
      -> (victim.valid & victim.line = snp[h].item[i].line & victim.awaiting[h]
          & !(slot.valid & slot.line = snp[h].item[i].line))
    end
  end;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "the system can always drain"
  !victim.valid & !walk.valid
  & (forall l : line_t do transaction[l].phase = IDLE & !req[l].valid & !rsp[l].valid end)
  & (forall h : host_t do
       snp[h].count = 0 & cmp[h].count = 0 & to_host[h].count = 0
       & (forall l : line_t do !waiting[h][l] end)
     end);
