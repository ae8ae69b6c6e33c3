-- Miss-merge table and page walker: the messages between them, with
-- invalidation and core reset. A lookup is one atomic step here; the
-- pipeline model covers the cycles around it.

const
  PAGES: 3;
  ENTRIES: 2;
  FETCHES: 3;
  COMMANDS: 1;
  FAULT: 2;

  -- Design choices, each true in the design. Setting one false
  -- reproduces the counterexample that led to it.
  REPLAY_MISS_WALKS: true;
  FAULT_IGNORES_MARK: true;
  WALKER_DROPS: true;

type
  page_t: scalarset(PAGES);
  entry_t: scalarset(ENTRIES);
  fetch_t: scalarset(FETCHES);
  value_t: 0..FAULT;
  generation_t: 0..COMMANDS;

  fetch_state_t: enum { F_IDLE, F_LOOKUP, F_PARKED };
  entry_state_t: enum { E_FREE, E_WAIT, E_WALK, E_FILL, E_REPLAY, E_FAULT };
  message_t: enum { M_NONE, M_REQUEST, M_FILL };
  phase_t: enum { P_IDLE, P_DRAIN, P_SWEEP, P_SETTLE };

  fetch_r: record
    state: fetch_state_t;
    page: page_t;
    entry: entry_t;
    accepted: generation_t;
    fault_before_miss: boolean;
  end;

  entry_r: record
    state: entry_state_t;
    page: page_t;
    marked: boolean;
    value: value_t;
  end;

  channel_r: record
    kind: message_t;
    value: value_t;
  end;

  line_r: record
    valid: boolean;
    value: value_t;
  end;

var
  fetches: array[fetch_t] of fetch_r;
  entries: array[entry_t] of entry_r;
  channel: array[entry_t] of channel_r;
  cache: array[page_t] of line_r;
  mapping: array[page_t] of value_t;
  changed: array[page_t] of generation_t;
  generation: generation_t;
  phase: phase_t;
  resettable: boolean;

-- Result checks

procedure deliver(f: fetch_t; value: value_t);
begin
  assert value = mapping[fetches[f].page]
         | fetches[f].accepted < changed[fetches[f].page]
    "fetch accepted after a remap got the old translation";
  fetches[f].state := F_IDLE;
  undefine fetches[f].page;
  undefine fetches[f].entry;
  undefine fetches[f].accepted;
  undefine fetches[f].fault_before_miss;
end;

-- An entry in FAULT takes no more fetches and never walks again
function joinable(e: entry_t): boolean;
begin
  return entries[e].state != E_FREE & entries[e].state != E_FAULT;
end;

function joinable_for(p: page_t): boolean;
begin
  for e: entry_t do
    if joinable(e) & entries[e].page = p then
      return true;
    end;
  end;
  return false;
end;

function free_entry_exists(): boolean;
begin
  for e: entry_t do
    if entries[e].state = E_FREE then
      return true;
    end;
  end;
  return false;
end;

function parked_on(e: entry_t): boolean;
begin
  for f: fetch_t do
    if fetches[f].state = F_PARKED then
      if fetches[f].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function fill_in_cache(): boolean;
begin
  for e: entry_t do
    if entries[e].state = E_FILL then
      return true;
    end;
  end;
  return false;
end;

function marked_any(): boolean;
begin
  for e: entry_t do
    if entries[e].marked then
      return true;
    end;
  end;
  return false;
end;

-- A new lookup starts only with a walker entry reserved, so that a miss
-- always finds the entry of its page or a free one
function may_look(f: fetch_t): boolean;
begin
  return phase = P_IDLE & fetches[f].state = F_LOOKUP & free_entry_exists();
end;

procedure park(f: fetch_t; e: entry_t);
begin
  fetches[f].state := F_PARKED;
  fetches[f].entry := e;
  fetches[f].fault_before_miss := entries[e].state = E_FAULT;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].state := E_FREE;
  entries[e].marked := false;
  undefine entries[e].page;
  undefine entries[e].value;
end;

procedure clear_channel(e: entry_t);
begin
  channel[e].kind := M_NONE;
  undefine channel[e].value;
end;

-- Two start states differ only in whether core resets can happen. A
-- reset always leads back to the idle state, so their states cannot show
-- a lost fetch and the liveness property is checked without them. Every
-- page starts mapped to frame 0 or faulting.
ruleset r: boolean; faulting: boolean do
  startstate
  begin
    for f: fetch_t do
      fetches[f].state := F_IDLE;
      undefine fetches[f].page;
      undefine fetches[f].entry;
      undefine fetches[f].accepted;
      undefine fetches[f].fault_before_miss;
    end;
    for e: entry_t do
      clear_entry(e);
      clear_channel(e);
    end;
    for p: page_t do
      cache[p].valid := false;
      undefine cache[p].value;
      mapping[p] := (faulting ? FAULT : 0);
      changed[p] := 0;
    end;
    generation := 0;
    phase := P_IDLE;
    resettable := r;
  end;
end;

-- Fetch accepted by the block
ruleset f: fetch_t; p: page_t do
  rule "accept fetch"
    fetches[f].state = F_IDLE
  ==>
  begin
    fetches[f].state := F_LOOKUP;
    fetches[f].page := p;
    fetches[f].accepted := generation;
  end;
end;

-- Lookup hit
ruleset f: fetch_t do
  rule "lookup hit"
    may_look(f)
    & cache[fetches[f].page].valid
  ==>
  begin
    deliver(f, cache[fetches[f].page].value);
  end;
end;

-- Lookup miss merges into the entry of its page
ruleset f: fetch_t; e: entry_t do
  rule "lookup miss merges"
    may_look(f)
    & !cache[fetches[f].page].valid
    & joinable(e)
    & entries[e].page = fetches[f].page
  ==>
  begin
    park(f, e);
  end;
end;

-- Lookup miss takes a free entry, also when its page has an entry in FAULT
ruleset f: fetch_t; e: entry_t do
  rule "lookup miss allocates"
    may_look(f)
    & !cache[fetches[f].page].valid
    & !joinable_for(fetches[f].page)
    & entries[e].state = E_FREE
  ==>
  begin
    park(f, e);
    entries[e].state := E_WAIT;
    entries[e].page := fetches[f].page;
    entries[e].marked := false;
  end;
end;

-- Walk request
ruleset e: entry_t do
  rule "send walk request"
    entries[e].state = E_WAIT
  ==>
  begin
    assert channel[e].kind = M_NONE "second walk for one entry";
    channel[e].kind := M_REQUEST;
    channel[e].value := mapping[entries[e].page];
    entries[e].state := E_WALK;
  end;
end;

-- The walker answers in any order. It reads the page table as it stood
-- when the request left, the oldest answer it can give.
ruleset e: entry_t do
  rule "walker answers"
    channel[e].kind = M_REQUEST
  ==>
  begin
    channel[e].kind := M_FILL;
  end;
end;

-- Fill arrives
ruleset e: entry_t do
  rule "fill for an entry not walking"
    channel[e].kind = M_FILL & entries[e].state != E_WALK
  ==>
  begin
    error "fill arrived for an entry that has no walk outstanding";
  end;

  rule "marked entry discards its fill"
    channel[e].kind = M_FILL & entries[e].state = E_WALK & entries[e].marked
  ==>
  begin
    clear_channel(e);
    entries[e].marked := false;
    entries[e].state := E_WAIT;
  end;

  rule "faulted fill"
    channel[e].kind = M_FILL & entries[e].state = E_WALK & !entries[e].marked
    & channel[e].value = FAULT
  ==>
  begin
    clear_channel(e);
    entries[e].state := E_FAULT;
  end;

  -- One fill at a time enters the cache, and none during a drain or sweep
  rule "fill accepted by the cache"
    channel[e].kind = M_FILL & entries[e].state = E_WALK & !entries[e].marked
    & channel[e].value != FAULT
    & (phase = P_IDLE | phase = P_SETTLE)
    & !fill_in_cache()
  ==>
  begin
    entries[e].value := channel[e].value;
    clear_channel(e);
    entries[e].state := E_FILL;
  end;
end;

-- Fill written
ruleset e: entry_t do
  rule "fill written"
    entries[e].state = E_FILL & phase != P_SWEEP
  ==>
  begin
    assert !cache[entries[e].page].valid "fill of a page already cached";
    cache[entries[e].page].valid := true;
    cache[entries[e].page].value := entries[e].value;
    undefine entries[e].value;
    if entries[e].marked then
      entries[e].marked := false;
      entries[e].state := E_WAIT;
    else
      entries[e].state := E_REPLAY;
    end;
  end;
end;

-- Replay and fault retirement of parked fetches
ruleset f: fetch_t do
  rule "replay hits"
    phase = P_IDLE
    & fetches[f].state = F_PARKED
    & entries[fetches[f].entry].state = E_REPLAY
    & cache[fetches[f].page].valid
  ==>
  begin
    deliver(f, cache[fetches[f].page].value);
  end;

  rule "replay misses"
    phase = P_IDLE
    & fetches[f].state = F_PARKED
    & entries[fetches[f].entry].state = E_REPLAY
    & !cache[fetches[f].page].valid
  ==>
  begin
    if REPLAY_MISS_WALKS then
      entries[fetches[f].entry].state := E_WAIT;
    end;
  end;

  rule "fault retires"
    fetches[f].state = F_PARKED
    & entries[fetches[f].entry].state = E_FAULT
  ==>
  begin
    assert !fetches[f].fault_before_miss
      "a fetch took a fault that was judged before its miss";
    deliver(f, FAULT);
  end;
end;

-- Entry freed once no fetch is parked on it
ruleset e: entry_t do
  rule "entry freed"
    (entries[e].state = E_REPLAY | entries[e].state = E_FAULT)
    & !parked_on(e)
  ==>
  begin
    clear_entry(e);
  end;
end;

-- Other fills evict a line at any time
ruleset p: page_t do
  rule "line evicted"
    cache[p].valid
  ==>
  begin
    cache[p].valid := false;
    undefine cache[p].value;
  end;
end;

-- Software remaps a page and writes the invalidation command
ruleset p: page_t; v: value_t do
  rule "remap and invalidate"
    phase = P_IDLE & generation < COMMANDS & mapping[p] != v
  ==>
  begin
    mapping[p] := v;
    generation := generation + 1;
    changed[p] := generation;
    for e: entry_t do
      switch entries[e].state
      case E_WALK, E_FILL:
        entries[e].marked := true;
      case E_REPLAY:
        entries[e].state := E_WAIT;
      case E_FAULT:
        if !FAULT_IGNORES_MARK then
          entries[e].state := E_WAIT;
        end;
      else
      end;
    end;
    phase := P_DRAIN;
  end;
end;

rule "drain ends"
  phase = P_DRAIN & !fill_in_cache()
==>
begin
  phase := P_SWEEP;
end;

rule "sweep"
  phase = P_SWEEP
==>
begin
  for p: page_t do
    cache[p].valid := false;
    undefine cache[p].value;
  end;
  phase := P_SETTLE;
end;

rule "invalidation completes"
  phase = P_SETTLE & !marked_any()
==>
begin
  phase := P_IDLE;
end;

-- Core reset: the block starts empty and the walker forgets every walk
rule "core reset"
  resettable
==>
begin
  for f: fetch_t do
    fetches[f].state := F_IDLE;
    undefine fetches[f].page;
    undefine fetches[f].entry;
    undefine fetches[f].accepted;
    undefine fetches[f].fault_before_miss;
  end;
  for e: entry_t do
    clear_entry(e);
    if WALKER_DROPS then
      clear_channel(e);
    end;
  end;
  for p: page_t do
    cache[p].valid := false;
    undefine cache[p].value;
  end;
  phase := P_IDLE;
end;

-- Properties

invariant "one entry per page outside FAULT"
  forall a: entry_t do
    forall b: entry_t do
      a = b | !joinable(a) | !joinable(b)
      | entries[a].page != entries[b].page
    end
  end;

invariant "a parked fetch belongs to a busy entry of its page"
  forall f: fetch_t do
    fetches[f].state != F_PARKED
    | (entries[fetches[f].entry].state != E_FREE
       & entries[fetches[f].entry].page = fetches[f].page)
  end;

invariant "a message only for a walking entry"
  forall e: entry_t do
    channel[e].kind = M_NONE | entries[e].state = E_WALK
  end;

invariant "one walk per page"
  forall a: entry_t do
    forall b: entry_t do
      a = b | channel[a].kind = M_NONE | channel[b].kind = M_NONE
      | entries[a].page != entries[b].page
    end
  end;

invariant "one fill at a time in the cache"
  forall a: entry_t do
    forall b: entry_t do
      a = b | entries[a].state != E_FILL | entries[b].state != E_FILL
    end
  end;

invariant "cache holds the current mapping once invalidation completes"
  phase != P_IDLE
  | forall p: page_t do
      !cache[p].valid | cache[p].value = mapping[p]
    end;

invariant "no old walk survives a completed invalidation"
  phase != P_IDLE
  | forall e: entry_t do
      !entries[e].marked
      & (channel[e].kind = M_NONE
         | channel[e].value = mapping[entries[e].page])
      & (entries[e].state != E_FILL
         | entries[e].value = mapping[entries[e].page])
    end;

invariant "faults are never cached"
  forall p: page_t do
    !cache[p].valid | cache[p].value != FAULT
  end;

liveness "every fetch retires"
  resettable
  | forall f: fetch_t do
      fetches[f].state = F_IDLE
    end;
