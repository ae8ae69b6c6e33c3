// Miss-merge table: 16 walker entries searched by page and 64 parking
// places, half for each bank. A miss parks its fetch in a place of its
// bank, joins the entry of its page or takes a free one (the lookup
// reserved both), and the entry sends one walk. After the fill is written
// to the cache every place of the entry is replayed until it hits, or
// retired to the scoreboard on a fault, and the entry is freed once no
// place refers to it. Every step that spans the table starts and ends in
// flip-flops, so the lanes decide a cycle ahead of the miss and a place is
// served in four registered stages (pick, read, page, route).
module mtu_miss_merge
import mtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_gated,
  input  logic                   reset,
  input  logic                   run,
  input  logic                   link_up,
  input  logic [7:0]             context_id,

  // Page walker
  output logic                   walk_link_up,
  output logic                   walk_req_valid,
  input  logic                   walk_req_ready,
  output logic [47:0]            walk_req_data,
  input  logic                   walk_fill_valid,
  output logic                   walk_fill_ready,
  input  logic [63:0]            walk_fill_data,

  // Lookups in the translation cache
  input  logic [PAGE_BITS-1:0]   probe_page0,
  input  logic [PAGE_BITS-1:0]   probe_page1,
  input  logic [1:0]             lookup_miss,
  input  logic [1:0]             lookup_replay,
  input  logic [FETCH_BITS-1:0]  lookup_fetch0,
  input  logic [FETCH_BITS-1:0]  lookup_fetch1,
  input  logic [5:0]             lookup_place,
  input  logic [3:0]             lookup_entry,

  // Replays to the translation cache
  output logic                   replay_valid,
  input  logic                   replay_ready,
  output logic [FETCH_BITS-1:0]  replay_fetch,
  output logic [5:0]             replay_place,
  output logic [3:0]             replay_entry,
  output logic [4:0]             free_entries,

  // Fills to the translation cache
  output logic                   fill_valid,
  input  logic                   fill_ready,
  output logic [PAGE_BITS-1:0]   fill_page,
  output logic [FRAME_BITS-1:0]  fill_frame,
  output logic [ATTR_BITS-1:0]   fill_attributes,
  input  logic                   fill_done,

  // Invalidation
  input  logic                   invalidate_mark,
  output logic                   marked_any,

  // Fault retirement to the scoreboard
  output logic                   fault_valid,
  output logic [CTAG_BITS-1:0]   fault_tag,
  output logic                   fault_bank,

  output logic                   event_walk,
  output logic                   clock_enable
);

  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 4;
  localparam int PLACES = 64;
  localparam int BANK_PLACES = PLACES / 2;
  localparam int PLACE_BITS = 6;
  localparam int COUNT_BITS = 6;
  localparam int LANES = 2;

  localparam int PAGE_LOW = LINES_BITS + LINE_BITS;
  localparam int PAGE_HIGH = PAGE_LOW + PAGE_BITS - 1;
  localparam int KIND_BIT = PAGE_HIGH + 1;

  // A place keeps the fetch without its page, which its entry holds
  localparam int WORD_BITS = FETCH_BITS - PAGE_BITS;

  // Entry states, one flip-flop each
  localparam int STATES = 7;
  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_WAIT = 1;
  localparam int ENTRY_REQUEST = 2;
  localparam int ENTRY_WALK = 3;
  localparam int ENTRY_FILL = 4;
  localparam int ENTRY_REPLAY = 5;
  localparam int ENTRY_FAULT = 6;

  function automatic logic [STATES-1:0] state(input int name);
    return STATES'(1) << name;
  endfunction

  // Bit i is set when any bit below (or above) i is set in the vector.
  // Written as a doubling prefix so that it stays log-deep.
  function automatic logic [ENTRIES-1:0] entries_below(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [ENTRIES-1:0] entries_above(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] above;
    above = vector >> 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      above = above | (above >> shift);
    end
    return above;
  endfunction

  function automatic logic [PLACES-1:0] places_below(input logic [PLACES-1:0] vector);
    logic [PLACES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < PLACES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [BANK_PLACES-1:0] bank_places_below(input logic [BANK_PLACES-1:0] vector);
    logic [BANK_PLACES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < BANK_PLACES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return below;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_number(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] number;
    number = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      number = number | ({ENTRY_BITS{onehot[i]}} & ENTRY_BITS'(i));
    end
    return number;
  endfunction

  function automatic logic [PLACE_BITS-1:0] place_number(input logic [PLACES-1:0] onehot);
    logic [PLACE_BITS-1:0] number;
    number = '0;
    for (int i = 0; i < PLACES; i++) begin
      number = number | ({PLACE_BITS{onehot[i]}} & PLACE_BITS'(i));
    end
    return number;
  endfunction

  // Entries
  logic [STATES-1:0]     entry_state [ENTRIES];
  logic [STATES-1:0]     entry_next [ENTRIES];
  logic [PAGE_BITS-1:0]  entry_page [ENTRIES];
  logic [ENTRIES-1:0]    entry_marked;
  logic [COUNT_BITS-1:0] entry_count [ENTRIES];
  logic [ENTRIES-1:0]    entry_busy;
  logic [ENTRIES-1:0]    entry_free;
  logic [ENTRIES-1:0]    entry_waiting;
  logic [ENTRIES-1:0]    entry_walking;
  logic [ENTRIES-1:0]    entry_serving;
  logic [ENTRIES-1:0]    entry_faulting;
  logic [4:0]            free_count;

  // Places
  logic [PLACES-1:0]     place_used;
  logic [PLACES-1:0]     place_serving;
  logic [PLACES-1:0]     place_ready;
  logic [ENTRY_BITS-1:0] place_entry [PLACES];
  logic [WORD_BITS-1:0]  place_word [PLACES];
  logic [PLACES-1:0]     place_park;
  logic [PLACES-1:0]     place_eligible;

  // Page compare one cycle ahead of the miss lanes
  logic [PAGE_BITS-1:0]  probe_page [LANES];
  logic [LANES-1:0]      probe_same;
  logic [ENTRIES-1:0]    probe_match [LANES];
  logic [ENTRIES-1:0]    entry_joinable;

  // Miss lanes, one per bank
  logic [LANES-1:0]      lane_valid;
  logic [FETCH_BITS-1:0] lane_fetch [LANES];
  logic [PAGE_BITS-1:0]  lane_page [LANES];
  logic [WORD_BITS-1:0]  lane_word [LANES];
  logic [ENTRIES-1:0]    lane_match [LANES];
  logic [LANES-1:0]      lane_found;
  logic [ENTRY_BITS-1:0] lane_match_number [LANES];
  logic [LANES-1:0]      lane_allocate;
  logic [ENTRY_BITS-1:0] lane_entry [LANES];
  logic [BANK_PLACES-1:0] lane_place [LANES];
  logic [ENTRIES-1:0]    allocate_low;
  logic [ENTRIES-1:0]    allocate_high;
  logic [ENTRY_BITS-1:0] allocate_low_number;
  logic [ENTRY_BITS-1:0] allocate_high_number;
  logic [ENTRIES-1:0]    allocate_left;
  logic [ENTRIES-1:0]    allocate_low_next;
  logic [ENTRIES-1:0]    allocate_high_next;
  logic [BANK_PLACES-1:0] place_left [LANES];
  logic [BANK_PLACES-1:0] place_choice_next [LANES];
  logic [ENTRIES-1:0]    lane_take [LANES];
  logic [PLACES-1:0]     replayed_place;

  // Replay results
  logic                  replay_hit;
  logic                  replay_missed;

  // Per-entry events
  logic [ENTRIES-1:0]    entry_merge;
  logic [ENTRIES-1:0]    entry_allocate;
  logic [ENTRIES-1:0]    entry_load;
  logic [ENTRIES-1:0]    entry_sent;
  logic [ENTRIES-1:0]    entry_discard;
  logic [ENTRIES-1:0]    entry_faulted;
  logic [ENTRIES-1:0]    entry_accept;
  logic [ENTRIES-1:0]    entry_replay_hit;
  logic [ENTRIES-1:0]    entry_replay_miss;
  logic [ENTRIES-1:0]    entry_retire;
  logic [ENTRIES-1:0]    entry_release;

  // Walk requests
  logic                  request_valid;
  logic                  request_pending;
  logic [47:0]           request_data;
  logic                  handshake;
  logic                  handshake_q;
  logic [ENTRIES-1:0]    request_mask;
  logic [ENTRIES-1:0]    request_candidates;
  logic [ENTRIES-1:0]    request_first_candidate;
  logic [ENTRIES-1:0]    request_first_waiting;
  logic [ENTRIES-1:0]    request_pick;
  logic [ENTRIES-1:0]    request_choice;
  logic                  request_load;
  logic [PAGE_BITS-1:0]  request_page;

  // Fill port
  logic                  fill_ready_q;
  logic                  fill_port_accept;
  logic                  buffer_valid;
  logic                  buffer_valid_next;
  logic [ENTRY_BITS-1:0] buffer_entry;
  logic                  buffer_fault;
  logic [ATTR_BITS-1:0]  buffer_attributes;
  logic [FRAME_BITS-1:0] buffer_frame;
  logic                  buffer_live;
  logic                  buffer_marked;
  logic                  buffer_discard;
  logic                  buffer_faulted;
  logic                  buffer_taken;
  logic                  link_q;
  logic                  table_active;

  // Serving: pick, read, route
  logic [PLACES-1:0]     serve_mask;
  logic [PLACES-1:0]     serve_masked;
  logic [PLACES-1:0]     serve_first_masked;
  logic [PLACES-1:0]     serve_first_eligible;
  logic [PLACES-1:0]     serve_pick;
  logic                  serve_enable;
  logic                  select_valid;
  logic [PLACES-1:0]     select_place;
  logic                  select_move;
  logic [ENTRY_BITS-1:0] select_entry;
  logic [WORD_BITS-1:0]  select_word;
  logic                  read_valid;
  logic [PLACE_BITS-1:0] read_place;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [WORD_BITS-1:0]  read_word;
  logic                  read_move;
  logic                  route_valid;
  logic [PLACE_BITS-1:0] route_place;
  logic [ENTRY_BITS-1:0] route_entry;
  logic [WORD_BITS-1:0]  route_word;
  logic [PAGE_BITS-1:0]  route_page;
  logic                  route_fault;
  logic                  route_replay;
  logic [PLACES-1:0]     retired_place;
  logic                  replay_valid_q;
  logic                  fault_q;
  logic [CTAG_BITS-1:0]  fault_tag_q;
  logic                  fault_bank_q;

  // Entry summaries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_free[e] = entry_state[e][ENTRY_FREE];
      entry_busy[e] = ~entry_free[e];
      entry_waiting[e] = entry_state[e][ENTRY_WAIT];
      entry_walking[e] = entry_state[e][ENTRY_WALK];
      entry_faulting[e] = entry_state[e][ENTRY_FAULT];
      entry_serving[e] = entry_state[e][ENTRY_REPLAY] | entry_faulting[e];
    end
  end

  assign marked_any = |entry_marked;

  // Free entries, counted for the lookup reservation
  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + 5'(entry_free[e]);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      free_entries <= 5'(ENTRIES);
    end else begin
      free_entries <= free_count;
    end
  end

  // Miss lanes. The lookup reserved a place of its bank and a walker
  // entry, so a new miss always finds both.
  assign replay_hit = |(lookup_replay & ~lookup_miss);
  assign replay_missed = |(lookup_replay & lookup_miss);
  assign lane_fetch[0] = lookup_fetch0;
  assign lane_fetch[1] = lookup_fetch1;
  assign lane_valid = lookup_miss & ~lookup_replay;
  assign probe_page[0] = probe_page0;
  assign probe_page[1] = probe_page1;

  assign place_park = {{BANK_PLACES{lane_valid[1]}} & lane_place[1],
                       {BANK_PLACES{lane_valid[0]}} & lane_place[0]};
  assign replayed_place = PLACES'(1) << lookup_place;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_page[l] = lane_fetch[l][PAGE_HIGH:PAGE_LOW];
      lane_word[l] = {lane_fetch[l][FETCH_BITS-1:KIND_BIT], lane_fetch[l][PAGE_LOW-1:0]};
      lane_allocate[l] = lane_valid[l] & ~lane_found[l];
    end
  end

  assign lane_take[0] = {ENTRIES{lane_allocate[0]}} & allocate_low;
  assign lane_take[1] = {ENTRIES{lane_allocate[1]}} & allocate_high;
  assign lane_entry[0] = lane_found[0] ? lane_match_number[0] : allocate_low_number;
  assign lane_entry[1] = lane_found[1] ? lane_match_number[1] : allocate_high_number;

  // The free place and the free entries that the next miss of each lane
  // takes are chosen a cycle ahead. Those offered to a miss this cycle are
  // left out, and those freed this cycle wait a cycle. Bank 0's lane takes
  // the lowest free entry and bank 1's the highest, so two misses in one
  // cycle never meet on one.
  assign place_left[0] = ~place_used[BANK_PLACES-1:0] & ~place_park[BANK_PLACES-1:0];
  assign place_left[1] = ~place_used[PLACES-1:BANK_PLACES] & ~place_park[PLACES-1:BANK_PLACES];
  assign place_choice_next[0] = place_left[0] & ~bank_places_below(place_left[0]);
  assign place_choice_next[1] = place_left[1] & ~bank_places_below(place_left[1]);
  assign allocate_left = entry_free
                       & ~({ENTRIES{lane_valid[0]}} & allocate_low)
                       & ~({ENTRIES{lane_valid[1]}} & allocate_high);
  assign allocate_low_next = allocate_left & ~entries_below(allocate_left);
  assign allocate_high_next = allocate_left & ~entries_above(allocate_left);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      lane_place[0] <= BANK_PLACES'(1);
      lane_place[1] <= BANK_PLACES'(1);
      allocate_low <= ENTRIES'(1);
      allocate_high <= {1'b1, {(ENTRIES-1){1'b0}}};
      allocate_low_number <= '0;
      allocate_high_number <= ENTRY_BITS'(ENTRIES - 1);
    end else begin
      lane_place[0] <= place_choice_next[0];
      lane_place[1] <= place_choice_next[1];
      allocate_low <= allocate_low_next;
      allocate_high <= allocate_high_next;
      allocate_low_number <= entry_number(allocate_low_next);
      allocate_high_number <= entry_number(allocate_high_next);
    end
  end

  // Page compare for the miss that each lane takes in the next cycle. The
  // lookup in the cache's compare stage is matched against every entry that
  // stays busy across this edge, and against the entry that its own lane
  // takes now, whose page register is not written yet. An entry that holds a
  // fault, or takes one at this edge, is left out: a miss compared from the
  // cycle in which the fault fill is judged takes a new entry and a new walk,
  // so the fault goes only to fetches compared before that cycle. Such an
  // entry never walks again, so a page still has at most one entry that can
  // walk. When the table's clock stops no entry is busy, so the stopped
  // registers hold no match.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_joinable[e] = entry_busy[e] & ~entry_release[e] & ~entry_faulting[e] & ~entry_faulted[e];
    end
    for (int l = 0; l < LANES; l++) begin
      probe_same[l] = probe_page[l] == lane_page[l];
      for (int e = 0; e < ENTRIES; e++) begin
        probe_match[l][e] = (lane_take[l][e] & probe_same[l])
                          | (entry_joinable[e] & (entry_page[e] == probe_page[l]));
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int l = 0; l < LANES; l++) begin
      lane_match[l] <= probe_match[l];
      lane_found[l] <= |probe_match[l];
      lane_match_number[l] <= entry_number(probe_match[l]);
    end
  end

  // Walk requests, round robin over waiting entries. The entry is chosen in
  // one cycle and its page read into the request register in the next.
  assign request_candidates = entry_waiting & request_mask;
  assign request_first_candidate = request_candidates & ~entries_below(request_candidates);
  assign request_first_waiting = entry_waiting & ~entries_below(entry_waiting);
  assign request_pick = (|request_candidates) ? request_first_candidate : request_first_waiting;
  assign request_load = ~request_valid & ~request_pending & (|entry_waiting);
  assign walk_req_valid = request_valid & run;
  assign walk_req_data = request_data;
  assign handshake = walk_req_valid & walk_req_ready;
  assign event_walk = handshake_q;

  always_comb begin
    request_page = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      request_page = request_page | ({PAGE_BITS{request_choice[e]}} & entry_page[e]);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_pending <= 1'b0;
      handshake_q <= 1'b0;
      request_mask <= '0;
    end else begin
      handshake_q <= handshake;
      request_pending <= request_load;
      if (request_valid) begin
        request_valid <= ~handshake;
      end else begin
        request_valid <= request_pending;
      end
      if (request_load) begin
        request_mask <= entries_below(request_pick);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (request_load) begin
      request_choice <= request_pick;
    end
    if (request_pending) begin
      request_data <= {context_id, entry_number(request_choice), request_page};
    end
  end

  // Link-up. The input is low through every core reset, so its copy needs no
  // reset. It sits on the ungated clock so that the root gate does not have
  // to follow it.
  always_ff @(posedge clk) begin
    link_q <= link_up;
  end

  assign walk_link_up = link_q & run;

  // Fill port. Ready is offered only while a walk is outstanding, so the
  // root gate is always open when a fill can arrive.
  assign walk_fill_ready = fill_ready_q & run;
  assign fill_port_accept = walk_fill_valid & walk_fill_ready;

  // Fill buffer. It is not processed in the cycle of an invalidation mark,
  // so the mark always sees the entry before its fill is judged.
  assign buffer_live = buffer_valid & ~invalidate_mark;
  assign buffer_marked = entry_marked[buffer_entry];
  assign buffer_discard = buffer_live & buffer_marked;
  assign buffer_faulted = buffer_live & ~buffer_marked & buffer_fault;
  assign fill_valid = buffer_live & ~buffer_marked & ~buffer_fault;
  assign buffer_taken = buffer_discard | buffer_faulted | (fill_valid & fill_ready);
  assign buffer_valid_next = (buffer_valid & ~buffer_taken) | fill_port_accept;
  assign fill_page = entry_page[buffer_entry];
  assign fill_frame = buffer_frame;
  assign fill_attributes = buffer_attributes;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      fill_ready_q <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      fill_ready_q <= ~buffer_valid_next & (|entry_walking);
      buffer_valid <= buffer_valid_next;
    end
  end

  // The buffer is empty whenever ready is offered, so it samples the port
  // on ready alone and keeps the fill's valid off the data enables.
  always_ff @(posedge clk_gated) begin
    if (fill_ready_q) begin
      buffer_frame <= walk_fill_data[FRAME_BITS-1:0];
      buffer_attributes <= walk_fill_data[FRAME_BITS+ATTR_BITS-1:FRAME_BITS];
      buffer_fault <= walk_fill_data[36];
      buffer_entry <= walk_fill_data[40:37];
    end
  end

  // Serving, pick: round robin among places whose entry was in REPLAY or
  // FAULT at the last edge. A new pick waits until the last one has moved
  // on to the read stage.
  always_ff @(posedge clk_gated) begin
    for (int p = 0; p < PLACES; p++) begin
      place_ready[p] <= ~place_park[p] & entry_serving[place_entry[p]];
    end
  end

  assign place_eligible = place_used & ~place_serving & place_ready;
  assign serve_masked = place_eligible & serve_mask;
  assign serve_first_masked = serve_masked & ~places_below(serve_masked);
  assign serve_first_eligible = place_eligible & ~places_below(place_eligible);
  assign serve_pick = (|serve_masked) ? serve_first_masked : serve_first_eligible;
  assign serve_enable = ~select_valid;

  // Serving, read: the chosen place's entry number and fetch word
  assign select_move = select_valid & ~read_valid;

  always_comb begin
    select_entry = '0;
    select_word = '0;
    for (int p = 0; p < PLACES; p++) begin
      select_entry = select_entry | ({ENTRY_BITS{select_place[p]}} & place_entry[p]);
      select_word = select_word | ({WORD_BITS{select_place[p]}} & place_word[p]);
    end
  end

  // Serving, page: the page of the place's entry
  assign read_move = read_valid & ~route_valid;

  // Serving, route: a place of a faulted entry retires, any other is
  // replayed once the replay register is empty
  assign route_fault = route_valid & entry_faulting[route_entry];
  assign route_replay = route_valid & ~entry_faulting[route_entry] & ~replay_valid_q;
  assign retired_place = PLACES'(1) << route_place;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      select_valid <= 1'b0;
      serve_mask <= '0;
      read_valid <= 1'b0;
      route_valid <= 1'b0;
      replay_valid_q <= 1'b0;
      fault_q <= 1'b0;
    end else begin
      if (serve_enable) begin
        select_valid <= |place_eligible;
      end else if (select_move) begin
        select_valid <= 1'b0;
      end
      if (select_valid) begin
        serve_mask <= places_below(select_place);
      end
      if (select_move) begin
        read_valid <= 1'b1;
      end else if (read_move) begin
        read_valid <= 1'b0;
      end
      if (read_move) begin
        route_valid <= 1'b1;
      end else if (route_fault | route_replay) begin
        route_valid <= 1'b0;
      end
      if (route_replay) begin
        replay_valid_q <= 1'b1;
      end else if (replay_ready) begin
        replay_valid_q <= 1'b0;
      end
      fault_q <= route_fault;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (serve_enable) begin
      select_place <= serve_pick;
    end
    if (select_move) begin
      read_place <= place_number(select_place);
      read_entry <= select_entry;
      read_word <= select_word;
    end
    if (read_move) begin
      route_place <= read_place;
      route_entry <= read_entry;
      route_word <= read_word;
      route_page <= entry_page[read_entry];
    end
    if (route_replay) begin
      replay_fetch <= {route_word[WORD_BITS-1:PAGE_LOW],
                       route_page,
                       route_word[PAGE_LOW-1:0]};
      replay_place <= route_place;
      replay_entry <= route_entry;
    end
    if (route_fault) begin
      fault_tag_q <= route_word[WORD_BITS-1:PAGE_LOW];
      fault_bank_q <= route_place[PLACE_BITS-1];
    end
  end

  assign replay_valid = replay_valid_q;
  assign fault_valid = fault_q;
  assign fault_tag = fault_tag_q;
  assign fault_bank = fault_bank_q;

  // Places
  always_ff @(posedge clk_gated) begin
    for (int p = 0; p < PLACES; p++) begin
      if (reset) begin
        place_used[p] <= 1'b0;
        place_serving[p] <= 1'b0;
      end else if (place_park[p]) begin
        place_used[p] <= 1'b1;
      end else if (replay_hit & replayed_place[p]) begin
        place_used[p] <= 1'b0;
        place_serving[p] <= 1'b0;
      end else if (replay_missed & replayed_place[p]) begin
        place_serving[p] <= 1'b0;
      end else if (route_fault & retired_place[p]) begin
        place_used[p] <= 1'b0;
        place_serving[p] <= 1'b0;
      end else if (serve_enable & serve_pick[p]) begin
        place_serving[p] <= 1'b1;
      end
    end
  end

  // Likewise each lane's fetch is written into its offered place in every
  // cycle, and only the used flag waits for the miss
  always_ff @(posedge clk_gated) begin
    for (int p = 0; p < PLACES; p++) begin
      if (lane_place[p/BANK_PLACES][p%BANK_PLACES]) begin
        place_entry[p] <= lane_entry[p/BANK_PLACES];
        place_word[p] <= lane_word[p/BANK_PLACES];
      end
    end
  end

  // Entry events
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_merge[e] = (lane_valid[0] & lane_match[0][e]) | (lane_valid[1] & lane_match[1][e]);
      entry_allocate[e] = lane_take[0][e] | lane_take[1][e];
      entry_load[e] = request_load & request_pick[e];
      entry_sent[e] = handshake_q & (request_data[39:36] == ENTRY_BITS'(e));
      entry_discard[e] = buffer_discard & (buffer_entry == ENTRY_BITS'(e));
      entry_faulted[e] = buffer_faulted & (buffer_entry == ENTRY_BITS'(e));
      entry_accept[e] = fill_valid & fill_ready & (buffer_entry == ENTRY_BITS'(e));
      entry_replay_hit[e] = replay_hit & (lookup_entry == ENTRY_BITS'(e));
      entry_replay_miss[e] = replay_missed & (lookup_entry == ENTRY_BITS'(e));
      entry_retire[e] = route_fault & (route_entry == ENTRY_BITS'(e));
      entry_release[e] = entry_serving[e] & (entry_count[e] == '0) & ~entry_merge[e];
    end
  end

  // Entries. At an invalidation mark an entry with a walk out is marked
  // and will discard its fill, and an entry whose fill has been written
  // walks again at once. An entry in FAULT goes on retiring its fetches,
  // which all joined before the fault fill was judged and so before the
  // mark: no fetch joins it, and it never walks again.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_next[e] = entry_state[e];
      case (1'b1)
        entry_state[e][ENTRY_FREE]: begin
          if (entry_allocate[e]) begin
            entry_next[e] = state(ENTRY_WAIT);
          end
        end
        entry_state[e][ENTRY_WAIT]: begin
          if (entry_load[e]) begin
            entry_next[e] = state(ENTRY_REQUEST);
          end
        end
        entry_state[e][ENTRY_REQUEST]: begin
          if (entry_sent[e]) begin
            entry_next[e] = state(ENTRY_WALK);
          end
        end
        entry_state[e][ENTRY_WALK]: begin
          if (entry_discard[e]) begin
            entry_next[e] = state(ENTRY_WAIT);
          end else if (entry_faulted[e]) begin
            entry_next[e] = state(ENTRY_FAULT);
          end else if (entry_accept[e]) begin
            entry_next[e] = state(ENTRY_FILL);
          end
        end
        entry_state[e][ENTRY_FILL]: begin
          if (fill_done & (entry_marked[e] | invalidate_mark)) begin
            entry_next[e] = state(ENTRY_WAIT);
          end else if (fill_done) begin
            entry_next[e] = state(ENTRY_REPLAY);
          end
        end
        entry_state[e][ENTRY_REPLAY]: begin
          if (entry_release[e]) begin
            entry_next[e] = state(ENTRY_FREE);
          end else if (invalidate_mark | entry_replay_miss[e]) begin
            entry_next[e] = state(ENTRY_WAIT);
          end
        end
        default: begin
          if (entry_release[e]) begin
            entry_next[e] = state(ENTRY_FREE);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reset) begin
        entry_state[e] <= state(ENTRY_FREE);
        entry_marked[e] <= 1'b0;
        entry_count[e] <= '0;
      end else begin
        entry_state[e] <= entry_next[e];

        if (entry_discard[e] | (entry_state[e][ENTRY_FILL] & fill_done)) begin
          entry_marked[e] <= 1'b0;
        end else if (invalidate_mark & (entry_state[e][ENTRY_REQUEST]
                                        | entry_state[e][ENTRY_WALK]
                                        | entry_state[e][ENTRY_FILL])) begin
          entry_marked[e] <= 1'b1;
        end

        if (entry_allocate[e]) begin
          entry_count[e] <= COUNT_BITS'(1);
        end else begin
          entry_count[e] <= entry_count[e]
                          + COUNT_BITS'(entry_merge[e])
                          - COUNT_BITS'(entry_replay_hit[e])
                          - COUNT_BITS'(entry_retire[e]);
        end
      end
    end
  end

  // The lanes' pages are written into their offered entries in every
  // cycle, miss or not, because the page of a free entry is never read. The
  // write then waits for no lane decision. One entry is offered to both
  // lanes only when it is the last free one, and then at most one lane has
  // a miss, because every lookup in flight holds an entry of its own.
  always_ff @(posedge clk_gated) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_high[e] & (lane_valid[1] | ~allocate_low[e])) begin
        entry_page[e] <= lane_page[1];
      end else if (allocate_low[e]) begin
        entry_page[e] <= lane_page[0];
      end
    end
  end

  // Root gate enable. The activity of the table is registered, so that
  // one flip-flop and the cache's miss flags reach the gate at the clock
  // root. A busy entry, a used place or a count below 16 in one cycle
  // comes from activity or a miss in the cycle before.
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      table_active <= 1'b0;
    end else begin
      table_active <= (|entry_busy)
                    | (|place_used)
                    | (|lookup_miss)
                    | (free_entries != 5'(ENTRIES));
    end
  end

  assign clock_enable = table_active | (|lookup_miss);

endmodule
