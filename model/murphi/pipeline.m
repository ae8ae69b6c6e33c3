-- Translation lookup pipeline and miss-merge table, cycle by cycle, for
-- one bank with one set. Rule "clock" is one rising edge of the clock and
-- computes every register from the values before the edge, as the RTL
-- does. The other rules are the neighbours driving inputs between edges.

const
  PAGES: 3;
  WAYS: 2;
  ENTRIES: 2;
  PLACES: 2;
  FETCHES: 3;
  COMMANDS: 1;
  SWEEP_CYCLES: 2;
  FAULT: 2;

  -- Design choices, each true in the design. Setting one false
  -- reproduces the counterexample that led to it.
  HOLD_FILL: true;
  REPLAY_MISS_WALKS: true;
  RESERVE_PLACES: true;
  RESERVE_ENTRIES: true;
  SETTLE_WAITS_FOR_READS: true;

type
  page_t: scalarset(PAGES);
  fetch_t: scalarset(FETCHES);
  entry_t: 0..ENTRIES-1;
  place_t: 0..PLACES-1;
  way_t: 0..WAYS-1;
  value_t: 0..FAULT;
  count_t: 0..PLACES;
  generation_t: 0..COMMANDS;
  sweep_t: 0..SWEEP_CYCLES-1;

  sequencer_t: enum { Q_SWEEP, Q_IDLE, Q_DRAIN, Q_SETTLE };
  fill_stage_t: enum { L_IDLE, L_READ, L_COMPARE, L_WRITE };
  entry_state_t: enum { E_FREE, E_WAIT, E_REQUEST, E_WALK, E_FILL, E_REPLAY, E_FAULT };
  place_state_t: enum { P_FREE, P_PARKED, P_SERVING };
  fetch_state_t: enum { F_IDLE, F_ACTIVE, F_READING };

  way_r: record
    valid: boolean;
    page: page_t;
    value: value_t;
  end;

  -- A lookup in cycle 5 (probe) or cycle 6 (result). A replay names its
  -- place, whose record holds the fetch.
  lookup_r: record
    valid: boolean;
    replay: boolean;
    fetch: fetch_t;
    place: place_t;
    hit: boolean;
    held: boolean;
    value: value_t;
  end;

  fill_r: record
    stage: fill_stage_t;
    entry: entry_t;
    page: page_t;
    value: value_t;
    victim: way_t;
  end;

  entry_r: record
    state: entry_state_t;
    page: page_t;
    marked: boolean;
    count: count_t;
  end;

  -- ready is the registered view of the entry's state that the pick
  -- stage sees, one cycle old
  place_r: record
    state: place_state_t;
    entry: entry_t;
    fetch: fetch_t;
    ready: boolean;
  end;

  fetch_r: record
    state: fetch_state_t;
    page: page_t;
    accepted: generation_t;
    value: value_t;
    fault_before_miss: boolean;
  end;

  walk_r: record
    outstanding: boolean;
    value: value_t;
  end;

  buffer_r: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
  end;

  entry_slot_r: record
    valid: boolean;
    entry: entry_t;
  end;

  place_slot_r: record
    valid: boolean;
    place: place_t;
  end;

  fetch_slot_r: record
    valid: boolean;
    fetch: fetch_t;
  end;

  design_t: record
    -- translation cache
    ways: array[way_t] of way_r;
    sequencer: sequencer_t;
    sweep: sweep_t;
    busy: boolean;
    mark: boolean;
    fill_done: boolean;
    probe: lookup_r;
    result: lookup_r;
    fill: fill_r;
    free_places: count_t;
    started: array[1..3] of boolean;
    entry_room: boolean;
    free_entries: 0..ENTRIES;
    -- miss-merge table
    entries: array[entry_t] of entry_r;
    places: array[place_t] of place_r;
    fill_buffer: buffer_r;
    fill_ready: boolean;
    place_choice: place_slot_r;
    entry_choice: entry_slot_r;
    pending: entry_slot_r;
    request: entry_slot_r;
    handshake: entry_slot_r;
    request_pointer: entry_t;
    select: place_slot_r;
    read: place_slot_r;
    route: place_slot_r;
    replay: place_slot_r;
    fault: fetch_slot_r;
    serve_pointer: place_t;
    -- neighbours
    offer: fetch_slot_r;
    command: boolean;
    remapped: page_t;
    walker: array[entry_t] of walk_r;
    fill_offer: entry_slot_r;
    walker_ready: boolean;
    stall: boolean;
    fetches: array[fetch_t] of fetch_r;
    mapping: array[page_t] of value_t;
    changed: array[page_t] of generation_t;
    generation: generation_t;
    allowed: generation_t;
  end;

var
  d: design_t;

-- Helpers on the state before the edge

function fetch_page(f: fetch_t): page_t;
begin
  return d.fetches[f].page;
end;

-- An entry in FAULT takes no more fetches and never walks again
function joinable(e: entry_t): boolean;
begin
  return d.entries[e].state != E_FREE & d.entries[e].state != E_FAULT;
end;

function joinable_for(p: page_t): boolean;
begin
  for e: entry_t do
    if joinable(e) & d.entries[e].page = p then
      return true;
    end;
  end;
  return false;
end;

function joinable_of(p: page_t): entry_t;
begin
  for e: entry_t do
    if joinable(e) & d.entries[e].page = p then
      return e;
    end;
  end;
  error "no entry for the page";
end;

function marked_any(): boolean;
begin
  for e: entry_t do
    if d.entries[e].marked then
      return true;
    end;
  end;
  return false;
end;

function reads_idle(): boolean;
begin
  for f: fetch_t do
    if d.fetches[f].state = F_READING then
      return false;
    end;
  end;
  return true;
end;

function entry_serving(p: place_t): boolean;
begin
  return d.entries[d.places[p].entry].state = E_REPLAY
         | d.entries[d.places[p].entry].state = E_FAULT;
end;

function eligible(p: place_t): boolean;
begin
  return d.places[p].state = P_PARKED & d.places[p].ready;
end;

function lookup_of(f: fetch_t; replay: boolean; p: place_t): lookup_r;
var
  l: lookup_r;
begin
  l.valid := true;
  l.replay := replay;
  l.fetch := f;
  if replay then
    l.place := p;
  else
    undefine l.place;
  end;
  l.hit := false;
  l.held := false;
  undefine l.value;
  for w: way_t do
    if d.ways[w].valid & d.ways[w].page = d.fetches[f].page then
      l.hit := true;
      l.value := d.ways[w].value;
    end;
  end;
  return l;
end;

procedure clear_lookup(var l: lookup_r);
begin
  l.valid := false;
  undefine l.replay;
  undefine l.fetch;
  undefine l.place;
  undefine l.hit;
  undefine l.held;
  undefine l.value;
end;

procedure clear_place(var p: place_r);
begin
  p.state := P_FREE;
  undefine p.entry;
  undefine p.fetch;
  undefine p.ready;
end;

procedure clear_entry(var e: entry_r);
begin
  e.state := E_FREE;
  undefine e.page;
  e.marked := false;
  e.count := 0;
end;

-- A translation handed to the prefetch unit or a fault retired
procedure deliver(var n: design_t; f: fetch_t; value: value_t);
begin
  assert value = d.mapping[d.fetches[f].page]
         | d.fetches[f].accepted < d.changed[d.fetches[f].page]
         | (d.command & d.remapped = d.fetches[f].page)
    "fetch accepted after a remap got the old translation";
  if value = FAULT then
    assert !d.fetches[f].fault_before_miss
      "a fetch took a fault that was judged before its miss";
    n.fetches[f].state := F_IDLE;
    undefine n.fetches[f].page;
    undefine n.fetches[f].accepted;
  else
    n.fetches[f].state := F_READING;
    n.fetches[f].value := value;
  end;
  undefine n.fetches[f].fault_before_miss;
end;

-- Start states: after a core reset the cache holds any old contents and
-- the sweep runs. Every page starts mapped to frame 0 and the old contents
-- hold frame 1. The one command makes a page fault. Start states without
-- it check liveness where an invalidation cannot break a loop, with
-- three pages that can share two ways.
ruleset first: page_t; second: page_t; valid_ways: 0..WAYS; allowed: generation_t do
  startstate
  begin
    for w: way_t do
      d.ways[w].valid := false;
      undefine d.ways[w].page;
      undefine d.ways[w].value;
    end;
    if valid_ways >= 1 then
      d.ways[0].valid := true;
      d.ways[0].page := first;
      d.ways[0].value := 1;
    end;
    if valid_ways = 2 & first != second then
      d.ways[1].valid := true;
      d.ways[1].page := second;
      d.ways[1].value := 1;
    end;
    d.sequencer := Q_SWEEP;
    d.sweep := 0;
    d.busy := false;
    d.mark := false;
    d.fill_done := false;
    clear_lookup(d.probe);
    clear_lookup(d.result);
    d.fill.stage := L_IDLE;
    undefine d.fill.entry;
    undefine d.fill.page;
    undefine d.fill.value;
    undefine d.fill.victim;
    d.free_places := PLACES;
    for k: 1..3 do
      d.started[k] := false;
    end;
    d.entry_room := true;
    d.free_entries := ENTRIES;
    for e: entry_t do
      clear_entry(d.entries[e]);
      d.walker[e].outstanding := false;
      undefine d.walker[e].value;
    end;
    for p: place_t do
      clear_place(d.places[p]);
    end;
    d.fill_buffer.valid := false;
    undefine d.fill_buffer.entry;
    undefine d.fill_buffer.value;
    d.fill_ready := false;
    d.place_choice.valid := true;
    d.place_choice.place := 0;
    d.entry_choice.valid := true;
    d.entry_choice.entry := 0;
    d.pending.valid := false;
    undefine d.pending.entry;
    d.request.valid := false;
    undefine d.request.entry;
    d.handshake.valid := false;
    undefine d.handshake.entry;
    d.request_pointer := 0;
    d.select.valid := false;
    undefine d.select.place;
    d.read.valid := false;
    undefine d.read.place;
    d.route.valid := false;
    undefine d.route.place;
    d.replay.valid := false;
    undefine d.replay.place;
    d.fault.valid := false;
    undefine d.fault.fetch;
    d.serve_pointer := 0;
    d.offer.valid := false;
    undefine d.offer.fetch;
    d.command := false;
    undefine d.remapped;
    d.fill_offer.valid := false;
    undefine d.fill_offer.entry;
    d.walker_ready := false;
    d.stall := false;
    for f: fetch_t do
      d.fetches[f].state := F_IDLE;
      undefine d.fetches[f].page;
      undefine d.fetches[f].accepted;
      undefine d.fetches[f].value;
      undefine d.fetches[f].fault_before_miss;
    end;
    for q: page_t do
      d.mapping[q] := 0;
      d.changed[q] := 0;
    end;
    d.generation := 0;
    d.allowed := allowed;
  end;
end;

-- Neighbours

-- The intake loads its fetch register
ruleset f: fetch_t; p: page_t do
  rule "intake offers a fetch"
    !d.offer.valid & d.fetches[f].state = F_IDLE
  ==>
  begin
    d.offer.valid := true;
    d.offer.fetch := f;
    d.fetches[f].state := F_ACTIVE;
    d.fetches[f].page := p;
    d.fetches[f].accepted := d.generation;
  end;
end;

-- Software remaps a page and writes the invalidation command. A fetch
-- counts as accepted after the command once the pulse has reached the
-- cache. The register block sends no command while one is in progress.
ruleset p: page_t do
  rule "remap and invalidate"
    !d.command & !d.busy & d.generation < d.allowed
  ==>
  begin
    d.mapping[p] := FAULT;
    d.remapped := p;
    d.command := true;
  end;
end;

-- The walker presents a fill for any outstanding walk, in any order, and
-- holds it until it is taken
ruleset e: entry_t do
  rule "walker presents a fill"
    d.walker[e].outstanding & !d.fill_offer.valid
  ==>
  begin
    d.fill_offer.valid := true;
    d.fill_offer.entry := e;
  end;
end;

rule "walker takes requests this cycle"
  !d.walker_ready & d.request.valid
==>
begin
  d.walker_ready := true;
end;

rule "prefetch queue full this cycle"
  !d.stall
==>
begin
  d.stall := true;
end;

ruleset f: fetch_t do
  rule "L2 read completes"
    d.fetches[f].state = F_READING
  ==>
  begin
    d.fetches[f].state := F_IDLE;
    undefine d.fetches[f].page;
    undefine d.fetches[f].accepted;
    undefine d.fetches[f].value;
  end;
end;

-- One rising edge. The victim way of a full set is pseudo-random in the
-- design, so every choice is explored.

ruleset coin: way_t do
rule "clock"
  true
==>
var
  n: design_t;
  lookups_open: boolean;
  port_busy: boolean;
  grant_replay: boolean;
  grant_new: boolean;
  stuck: boolean;
  fill_ready: boolean;
  lane: boolean;
  lane_fetch: fetch_t;
  lane_page: page_t;
  lane_place: place_t;
  lane_entry: entry_t;
  merge: array[entry_t] of boolean;
  allocate: array[entry_t] of boolean;
  load: array[entry_t] of boolean;
  discard: array[entry_t] of boolean;
  faulted: array[entry_t] of boolean;
  accept: array[entry_t] of boolean;
  done: array[entry_t] of boolean;
  replay_miss: array[entry_t] of boolean;
  minus: array[entry_t] of 0..2;
  free_now: boolean;
  picked: boolean;
  candidate: place_t;
  chosen: entry_t;
  victim: way_t;
  found_invalid: boolean;
begin
  n := d;
  for e: entry_t do
    merge[e] := false;
    allocate[e] := false;
    load[e] := false;
    discard[e] := false;
    faulted[e] := false;
    accept[e] := false;
    done[e] := false;
    replay_miss[e] := false;
    minus[e] := 0;
  end;

  -- Without the reservation a miss that is offered no place holds the
  -- pipeline until one frees, and the held lookup reads its set again
  stuck := !RESERVE_PLACES
           & d.result.valid & !d.result.hit & !d.result.replay
           & !d.place_choice.valid;

  ---------------------------------------------------------------- cycle 4
  lookups_open := d.sequencer = Q_IDLE & !d.stall & !stuck;
  port_busy := d.fill.stage = L_READ | d.fill.stage = L_WRITE;
  grant_replay := lookups_open & !port_busy & d.replay.valid;
  grant_new := lookups_open & !port_busy & !d.replay.valid & d.offer.valid
               & (d.free_places > 0 | !RESERVE_PLACES)
               & (d.entry_room | !RESERVE_ENTRIES);

  if stuck then
    if d.probe.valid then
      n.probe := lookup_of(d.probe.fetch, d.probe.replay, (d.probe.replay ? d.probe.place : 0));
    end;
  elsif grant_replay then
    n.probe := lookup_of(d.places[d.replay.place].fetch, true, d.replay.place);
    n.replay.valid := false;
    undefine n.replay.place;
  elsif grant_new then
    n.probe := lookup_of(d.offer.fetch, false, 0);
    n.offer.valid := false;
    undefine n.offer.fetch;
  else
    clear_lookup(n.probe);
  end;

  ---------------------------------------------------------------- cycle 5
  if stuck then
  elsif d.probe.valid then
    n.result := d.probe;
    if HOLD_FILL & !d.probe.hit & d.fill.stage = L_WRITE
       & d.fill.page = fetch_page(d.probe.fetch) then
      n.result.hit := true;
      n.result.held := true;
      n.result.value := d.fill.value;
    end;
  else
    clear_lookup(n.result);
  end;

  ---------------------------------------------------------------- cycle 6
  -- free-place count: a lookup start reserves a place, a hit or a
  -- retired fault returns one
  if grant_new & RESERVE_PLACES then
    n.free_places := n.free_places - 1;
  end;
  if RESERVE_PLACES & d.result.valid & d.result.hit then
    n.free_places := n.free_places + 1;
  end;
  if RESERVE_PLACES & d.fault.valid then
    n.free_places := n.free_places + 1;
  end;

  -- walker entries: a lookup start reserves one until its allocation
  -- shows in the registered count of free entries
  n.free_entries := 0;
  for e: entry_t do
    if d.entries[e].state = E_FREE then
      n.free_entries := n.free_entries + 1;
    end;
  end;
  n.entry_room := d.free_entries
                  > (grant_new ? 1 : 0) + (d.started[1] ? 1 : 0)
                    + (d.started[2] ? 1 : 0) + (d.started[3] ? 1 : 0);
  n.started[1] := grant_new;
  n.started[2] := d.started[1];
  n.started[3] := d.started[2];

  if d.result.valid & d.result.hit then
    deliver(n, d.result.fetch, d.result.value);
  end;

  if d.fault.valid then
    deliver(n, d.fault.fetch, FAULT);
  end;
  n.fault.valid := false;
  undefine n.fault.fetch;

  -- replay results
  if d.result.valid & d.result.replay then
    if d.result.hit then
      minus[d.places[d.result.place].entry] := minus[d.places[d.result.place].entry] + 1;
      clear_place(n.places[d.result.place]);
    else
      n.places[d.result.place].state := P_PARKED;
      if REPLAY_MISS_WALKS then
        replay_miss[d.places[d.result.place].entry] := true;
      end;
    end;
  end;

  -- the pick stage's view of each parked place's entry, a cycle old
  for p: place_t do
    if n.places[p].state != P_FREE then
      n.places[p].ready := entry_serving(p);
    end;
  end;

  -- miss lane: a new miss parks in the free place chosen a cycle ahead,
  -- and joins the entry of its page or takes the free entry chosen a cycle
  -- ahead. An entry that took its fault at an earlier edge is not joined.
  lane := !stuck & d.result.valid & !d.result.hit & !d.result.replay;
  if lane then
    lane_fetch := d.result.fetch;
    lane_page := fetch_page(lane_fetch);
    assert d.place_choice.valid "a miss found no free place";
    lane_place := d.place_choice.place;
    assert d.places[lane_place].state = P_FREE "a miss was offered a used place";
    n.places[lane_place].fetch := lane_fetch;
    n.places[lane_place].state := P_PARKED;
    n.places[lane_place].ready := false;
    if joinable_for(lane_page) then
      lane_entry := joinable_of(lane_page);
      merge[lane_entry] := true;
    else
      assert d.entry_choice.valid "a miss found neither its page nor a free entry";
      assert d.entries[d.entry_choice.entry].state = E_FREE "a miss was offered a busy entry";
      lane_entry := d.entry_choice.entry;
      allocate[lane_entry] := true;
    end;
    n.places[lane_place].entry := lane_entry;
    n.fetches[lane_fetch].fault_before_miss := d.entries[lane_entry].state = E_FAULT;
  end;

  -- the next miss's place and entry: the lowest free ones, without those
  -- offered to a miss in this cycle
  n.place_choice.valid := false;
  undefine n.place_choice.place;
  for p: place_t do
    if !n.place_choice.valid & d.places[p].state = P_FREE
       & !(lane & p = d.place_choice.place) then
      n.place_choice.valid := true;
      n.place_choice.place := p;
    end;
  end;
  n.entry_choice.valid := false;
  undefine n.entry_choice.entry;
  for e: entry_t do
    if !n.entry_choice.valid & d.entries[e].state = E_FREE
       & !(lane & d.entry_choice.valid & e = d.entry_choice.entry) then
      n.entry_choice.valid := true;
      n.entry_choice.entry := e;
    end;
  end;

  ---------------------------------------------------------------- fills
  fill_ready := d.fill.stage = L_IDLE
                & (d.sequencer = Q_IDLE | d.sequencer = Q_SETTLE);

  -- fill buffer, processed outside the cycle of the mark
  if d.fill_buffer.valid & !d.mark then
    assert d.entries[d.fill_buffer.entry].state = E_WALK
      "fill arrived for an entry that has no walk outstanding";
    if d.entries[d.fill_buffer.entry].marked then
      discard[d.fill_buffer.entry] := true;
      n.fill_buffer.valid := false;
    elsif d.fill_buffer.value = FAULT then
      faulted[d.fill_buffer.entry] := true;
      n.fill_buffer.valid := false;
    elsif fill_ready then
      accept[d.fill_buffer.entry] := true;
      n.fill_buffer.valid := false;
      n.fill.stage := L_READ;
      n.fill.entry := d.fill_buffer.entry;
      n.fill.page := d.entries[d.fill_buffer.entry].page;
      n.fill.value := d.fill_buffer.value;
    end;
    if !n.fill_buffer.valid then
      undefine n.fill_buffer.entry;
      undefine n.fill_buffer.value;
    end;
  end;

  -- fill port
  if d.fill_ready & d.fill_offer.valid then
    assert !n.fill_buffer.valid "fill buffer overrun";
    n.fill_buffer.valid := true;
    n.fill_buffer.entry := d.fill_offer.entry;
    n.fill_buffer.value := d.walker[d.fill_offer.entry].value;
    n.walker[d.fill_offer.entry].outstanding := false;
    undefine n.walker[d.fill_offer.entry].value;
    n.fill_offer.valid := false;
    undefine n.fill_offer.entry;
  end;
  n.fill_ready := !n.fill_buffer.valid;
  if n.fill_ready then
    n.fill_ready := false;
    for e: entry_t do
      if d.entries[e].state = E_WALK then
        n.fill_ready := true;
      end;
    end;
  end;

  -- fill pipeline in the cache
  switch d.fill.stage
  case L_READ:
    n.fill.stage := L_COMPARE;
  case L_COMPARE:
    found_invalid := false;
    victim := coin;
    for w: way_t do
      assert !d.ways[w].valid | d.ways[w].page != d.fill.page
        "fill found its page already in the set";
      if !found_invalid & !d.ways[w].valid then
        found_invalid := true;
        victim := w;
      end;
    end;
    n.fill.victim := victim;
    n.fill.stage := L_WRITE;
  case L_WRITE:
    assert d.sequencer != Q_SWEEP "fill written during a sweep";
    n.ways[d.fill.victim].valid := true;
    n.ways[d.fill.victim].page := d.fill.page;
    n.ways[d.fill.victim].value := d.fill.value;
    n.fill.stage := L_IDLE;
    undefine n.fill.entry;
    undefine n.fill.page;
    undefine n.fill.value;
    undefine n.fill.victim;
  else
  end;
  n.fill_done := d.fill.stage = L_WRITE;
  if d.fill_done then
    for e: entry_t do
      if d.entries[e].state = E_FILL then
        done[e] := true;
      end;
    end;
  end;

  ---------------------------------------------------------------- walks
  -- a waiting entry is chosen in one cycle and loaded into the request
  -- register in the next
  n.handshake.valid := false;
  undefine n.handshake.entry;
  n.pending.valid := false;
  undefine n.pending.entry;
  if d.request.valid then
    if d.walker_ready then
      assert !d.walker[d.request.entry].outstanding "second walk for one entry";
      n.walker[d.request.entry].outstanding := true;
      n.walker[d.request.entry].value := d.mapping[d.entries[d.request.entry].page];
      n.handshake.valid := true;
      n.handshake.entry := d.request.entry;
      n.request.valid := false;
      undefine n.request.entry;
    end;
  elsif d.pending.valid then
    n.request := d.pending;
  else
    if d.entries[d.request_pointer].state = E_WAIT then
      chosen := d.request_pointer;
      load[chosen] := true;
    else
      chosen := (d.request_pointer = ENTRIES - 1 ? 0 : d.request_pointer + 1);
      load[chosen] := d.entries[chosen].state = E_WAIT;
    end;
    if load[chosen] then
      n.pending.valid := true;
      n.pending.entry := chosen;
      n.request_pointer := (chosen = ENTRIES - 1 ? 0 : chosen + 1);
    end;
  end;

  ---------------------------------------------------------------- serving
  -- route: a fault retires, a replay waits for an empty replay register
  if d.route.valid then
    if d.entries[d.places[d.route.place].entry].state = E_FAULT then
      n.fault.valid := true;
      n.fault.fetch := d.places[d.route.place].fetch;
      minus[d.places[d.route.place].entry] := minus[d.places[d.route.place].entry] + 1;
      clear_place(n.places[d.route.place]);
      n.route.valid := false;
      undefine n.route.place;
    elsif !d.replay.valid then
      n.replay.valid := true;
      n.replay.place := d.route.place;
      n.route.valid := false;
      undefine n.route.place;
    end;
  end;

  -- page, then read: each moves on once the next stage is empty
  if d.read.valid & !d.route.valid then
    n.route := d.read;
    n.read.valid := false;
    undefine n.read.place;
  end;
  if d.select.valid & !d.read.valid then
    n.read := d.select;
    n.select.valid := false;
    undefine n.select.place;
  end;

  -- pick: round-robin choice of a place to serve, starting after the place
  -- chosen last time, while the pick register is empty
  if d.select.valid then
    n.serve_pointer := (d.select.place = PLACES - 1 ? 0 : d.select.place + 1);
  else
    picked := false;
    for k: place_t do
      candidate := (d.serve_pointer + k) % PLACES;
      if !picked & eligible(candidate) then
        picked := true;
        n.select.valid := true;
        n.select.place := candidate;
        n.places[candidate].state := P_SERVING;
      end;
    end;
  end;

  ---------------------------------------------------------------- entries
  for e: entry_t do
    free_now := (d.entries[e].state = E_REPLAY | d.entries[e].state = E_FAULT)
                & d.entries[e].count = 0 & !merge[e];
    if d.mark
       & (d.entries[e].state = E_REQUEST | d.entries[e].state = E_WALK
          | d.entries[e].state = E_FILL) then
      n.entries[e].marked := true;
    end;
    switch d.entries[e].state
    case E_FREE:
      if allocate[e] then
        n.entries[e].state := E_WAIT;
        n.entries[e].page := lane_page;
        n.entries[e].marked := false;
      end;
    case E_WAIT:
      if load[e] then
        n.entries[e].state := E_REQUEST;
      end;
    case E_REQUEST:
      if d.handshake.valid & d.handshake.entry = e then
        n.entries[e].state := E_WALK;
      end;
    case E_WALK:
      if discard[e] then
        n.entries[e].state := E_WAIT;
        n.entries[e].marked := false;
      elsif faulted[e] then
        n.entries[e].state := E_FAULT;
      elsif accept[e] then
        n.entries[e].state := E_FILL;
      end;
    case E_FILL:
      if done[e] then
        if d.entries[e].marked | d.mark then
          n.entries[e].state := E_WAIT;
          n.entries[e].marked := false;
        else
          n.entries[e].state := E_REPLAY;
        end;
      end;
    case E_REPLAY:
      if free_now then
        clear_entry(n.entries[e]);
      elsif d.mark | replay_miss[e] then
        n.entries[e].state := E_WAIT;
      end;
    case E_FAULT:
      if free_now then
        clear_entry(n.entries[e]);
      end;
    end;
    if n.entries[e].state != E_FREE then
      n.entries[e].count := d.entries[e].count
                            + (merge[e] | allocate[e] ? 1 : 0) - minus[e];
    end;
  end;

  ---------------------------------------------------------------- sequencer
  n.mark := false;
  n.command := false;
  undefine n.remapped;
  if d.command then
    n.generation := d.generation + 1;
    n.changed[d.remapped] := d.generation + 1;
  end;
  if d.sequencer = Q_SWEEP then
    for w: way_t do
      n.ways[w].valid := false;
      undefine n.ways[w].page;
      undefine n.ways[w].value;
    end;
  end;
  if d.command & !d.busy then
    n.busy := true;
    n.mark := true;
  end;
  switch d.sequencer
  case Q_SWEEP:
    if d.sweep = SWEEP_CYCLES - 1 then
      n.sweep := 0;
      n.sequencer := (n.busy ? Q_SETTLE : Q_IDLE);
    else
      n.sweep := d.sweep + 1;
    end;
  case Q_IDLE:
    if d.command then
      n.sequencer := Q_DRAIN;
    end;
  case Q_DRAIN:
    if d.fill.stage = L_IDLE then
      n.sequencer := Q_SWEEP;
    end;
  case Q_SETTLE:
    if !marked_any() & (reads_idle() | !SETTLE_WAITS_FOR_READS) then
      for f: fetch_t do
        assert d.fetches[f].state != F_READING
               | d.fetches[f].value = d.mapping[d.fetches[f].page]
          "invalidation completed with a read of an old translation outstanding";
      end;
      n.sequencer := Q_IDLE;
      n.busy := false;
    end;
  end;

  -- inputs last for one cycle
  n.walker_ready := false;
  n.stall := false;

  d := n;
end;
end;

-- Properties

function located(f: fetch_t): 0..PLACES + 3;
var
  k: 0..PLACES + 3;
begin
  k := 0;
  if d.offer.valid & d.offer.fetch = f then
    k := k + 1;
  end;
  if d.probe.valid & !d.probe.replay & d.probe.fetch = f then
    k := k + 1;
  end;
  if d.result.valid & !d.result.replay & d.result.fetch = f then
    k := k + 1;
  end;
  if d.fault.valid & d.fault.fetch = f then
    k := k + 1;
  end;
  for p: place_t do
    if d.places[p].state != P_FREE & d.places[p].fetch = f then
      k := k + 1;
    end;
  end;
  return k;
end;

function used_places(): count_t;
var
  k: count_t;
begin
  k := 0;
  for p: place_t do
    if d.places[p].state != P_FREE then
      k := k + 1;
    end;
  end;
  return k;
end;

function attached_to(e: entry_t): count_t;
var
  k: count_t;
begin
  k := 0;
  for p: place_t do
    if d.places[p].state != P_FREE & d.places[p].entry = e then
      k := k + 1;
    end;
  end;
  return k;
end;

invariant "every active fetch is in exactly one place"
  forall f: fetch_t do
    d.fetches[f].state != F_ACTIVE | located(f) = 1
  end;

invariant "one entry per page outside FAULT"
  forall a: entry_t do
    forall b: entry_t do
      a = b | !joinable(a) | !joinable(b)
      | d.entries[a].page != d.entries[b].page
    end
  end;

invariant "one walk per page"
  forall a: entry_t do
    forall b: entry_t do
      a = b | !d.walker[a].outstanding | !d.walker[b].outstanding
      | d.entries[a].page != d.entries[b].page
    end
  end;

invariant "an entry counts its parked fetches"
  forall e: entry_t do
    d.entries[e].state = E_FREE | d.entries[e].count = attached_to(e)
  end;

invariant "a parked fetch belongs to a busy entry of its page"
  forall p: place_t do
    d.places[p].state = P_FREE
    | (d.entries[d.places[p].entry].state != E_FREE
       & d.entries[d.places[p].entry].page = d.fetches[d.places[p].fetch].page)
  end;

invariant "no tag twice in a set"
  forall a: way_t do
    forall b: way_t do
      a = b | !d.ways[a].valid | !d.ways[b].valid
      | d.ways[a].page != d.ways[b].page
    end
  end;

invariant "faults are never cached"
  forall w: way_t do
    !d.ways[w].valid | d.ways[w].value != FAULT
  end;

invariant "every reserved place exists"
  !RESERVE_PLACES
  | d.free_places + used_places()
    + (d.probe.valid & !d.probe.replay ? 1 : 0)
    + (d.result.valid & !d.result.replay ? 1 : 0)
    + (d.fault.valid ? 1 : 0) = PLACES;

invariant "cache holds the current mapping when no invalidation runs"
  d.sequencer != Q_IDLE | d.busy | d.command
  | forall w: way_t do
      !d.ways[w].valid | d.ways[w].value = d.mapping[d.ways[w].page]
    end;

invariant "no unmarked old walk when no invalidation runs"
  d.sequencer != Q_IDLE | d.busy | d.command
  | forall e: entry_t do
      !d.walker[e].outstanding | d.entries[e].marked
      | d.walker[e].value = d.mapping[d.entries[e].page]
    end;

liveness "every fetch retires"
  forall f: fetch_t do
    d.fetches[f].state = F_IDLE
  end;

cover "a lookup takes the held fill"
  d.result.valid & d.result.held;

cover "a fill evicts a page that is replaying"
  d.fill.stage = L_WRITE & d.ways[d.fill.victim].valid
  & exists e: entry_t do
      d.entries[e].state = E_REPLAY & d.entries[e].page = d.ways[d.fill.victim].page
    end;

cover "a miss of a page in FAULT takes a new entry"
  exists a: entry_t do
    exists b: entry_t do
      d.entries[a].state = E_FAULT & joinable(b)
      & d.entries[a].page = d.entries[b].page
    end
  end;

cover "a new fetch waits for a parking place"
  d.offer.valid & d.free_places = 0 & d.sequencer = Q_IDLE;

cover "a new fetch waits for a walker entry"
  d.offer.valid & !d.entry_room & d.free_places > 0 & d.sequencer = Q_IDLE;

cover "an invalidation marks a walk"
  exists e: entry_t do
    d.entries[e].marked
  end;
