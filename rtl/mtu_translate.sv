// Translation cache: two banks of four ways, 256 sets each, one lookup per
// bank per cycle. A lookup is granted and reads its set in cycle 4, and in
// cycle 5 we compare the four tags and register the hit for the prefetch
// unit or the miss for the miss-merge table. Fills from that table read
// their set for a victim and then write it, and the table replays parked
// fetches through the same two stages. The sweep counter and the
// invalidation sequencer live here as well.
module mtu_translate
import mtu_pkg::*;
(
  input  logic                   clk_gated,
  input  logic                   reset,
  input  logic                   test_mode,

  // Fetches from the intake
  input  logic                   vertex_fetch_valid,
  output logic                   vertex_fetch_ready,
  input  logic [FETCH_BITS-1:0]  vertex_fetch_data,
  input  logic                   index_fetch_valid,
  output logic                   index_fetch_ready,
  input  logic [FETCH_BITS-1:0]  index_fetch_data,

  // Translated reads to the prefetch unit
  output logic                   hit0_valid,
  output logic [READ_BITS-1:0]   hit0_data,
  output logic                   hit1_valid,
  output logic [READ_BITS-1:0]   hit1_data,
  input  logic                   read_queue_ready,
  input  logic                   prefetch_idle,

  // Lookups to the miss-merge table
  output logic [PAGE_BITS-1:0]   probe_page0,
  output logic [PAGE_BITS-1:0]   probe_page1,
  output logic [1:0]             lookup_miss,
  output logic [1:0]             lookup_replay,
  output logic [FETCH_BITS-1:0]  lookup_fetch0,
  output logic [FETCH_BITS-1:0]  lookup_fetch1,
  output logic [5:0]             lookup_place,
  output logic [3:0]             lookup_entry,

  // Replays from the miss-merge table
  input  logic                   replay_valid,
  output logic                   replay_ready,
  input  logic [FETCH_BITS-1:0]  replay_fetch,
  input  logic [5:0]             replay_place,
  input  logic [3:0]             replay_entry,
  input  logic [4:0]             free_entries,

  // Fills from the miss-merge table
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [PAGE_BITS-1:0]   fill_page,
  input  logic [FRAME_BITS-1:0]  fill_frame,
  input  logic [ATTR_BITS-1:0]   fill_attributes,
  output logic                   fill_done,
  input  logic                   fault_valid,
  input  logic                   fault_bank,

  // Invalidation
  input  logic                   invalidate_request,
  output logic                   invalidate_busy,
  output logic                   invalidate_done,
  output logic                   invalidate_mark,
  input  logic                   marked_any,
  output logic                   sweep_busy,

  output logic [1:0]             event_miss,
  output logic                   clock_enable
);

  localparam int BANKS = 2;
  localparam int WAYS = 4;
  localparam int BANK_PLACES = 32;
  localparam int COUNT_BITS = 6;

  // Fetch word fields
  localparam int PAGE_LOW = LINES_BITS + LINE_BITS;
  localparam int PAGE_HIGH = PAGE_LOW + PAGE_BITS - 1;
  localparam int SET_LOW = PAGE_LOW + 1;
  localparam int TAG_LOW = PAGE_LOW + 9;
  localparam int KIND_BIT = PAGE_HIGH + 1;

  // Translation entry fields
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TAG_LOW = FRAME_BITS + ATTR_BITS;

  // Sequencer
  logic       sweeping;
  logic       draining;
  logic       settling;
  logic       invalidating;
  logic [7:0] sweep_set;
  logic       mark_pulse;
  logic       done_pulse;
  logic       command;
  logic       sweep_last;
  logic       settle_complete;
  logic       invalidating_next;

  // Fill pipeline
  logic                  fill_reading;
  logic                  fill_comparing;
  logic                  fill_writing;
  logic                  fill_busy;
  logic                  fill_accept;
  logic                  fill_bank;
  logic                  fill_read_bank;
  logic [PAGE_BITS-1:0]  fill_page_q;
  logic [PAGE_BITS-1:0]  fill_page_local;
  logic [FRAME_BITS-1:0] fill_frame_q;
  logic [ATTR_BITS-1:0]  fill_attributes_q;
  logic [WAYS-1:0]       fill_way;
  logic                  fill_done_q;
  logic [4:0]            lfsr;
  logic [WAYS-1:0]       set_invalid;
  logic [WAYS-1:0]       first_invalid;
  logic [WAYS-1:0]       random_way;
  logic [WAYS-1:0]       victim;

  // Arbitration
  logic                   lookups_open;
  logic [BANKS-1:0]       fill_port;
  logic [BANKS-1:0]       bank_open;
  logic                   replay_bank;
  logic                   replay_grant;
  logic [BANKS-1:0]       new_open;
  logic                   vertex_bank;
  logic                   index_bank;
  logic                   vertex_want;
  logic                   index_want;
  logic                   both_allowed;
  logic                   vertex_grant;
  logic                   index_grant;
  logic                   conflict;
  logic                   prefer_index;
  logic [BANKS-1:0]       start_replay;
  logic [BANKS-1:0]       start_vertex;
  logic [BANKS-1:0]       start_index;
  logic [BANKS-1:0]       lookup_start;
  logic [FETCH_BITS-1:0]  start_fetch [BANKS];

  // Macros
  logic [7:0]             macro_address [BANKS];
  logic [WAYS-1:0]        macro_enable [BANKS];
  logic [WAYS-1:0]        macro_write [BANKS];
  logic [63:0]            macro_write_data;
  logic [63:0]            read_data [BANKS][WAYS];

  // Lookup stages
  logic [BANKS-1:0]       probe_valid;
  logic [BANKS-1:0]       probe_replay;
  logic [FETCH_BITS-1:0]  probe_fetch [BANKS];
  logic [5:0]             probe_place;
  logic [3:0]             probe_entry;
  logic [TAG_BITS-1:0]    tag_wanted [BANKS];
  logic [WAYS-1:0]        way_hit [BANKS];
  logic [BANKS-1:0]       held_hit;
  logic [BANKS-1:0]       lookup_hit;
  logic [FRAME_BITS+ATTR_BITS-1:0] way_translation [BANKS];
  logic [FRAME_BITS+ATTR_BITS-1:0] translation [BANKS];
  logic [BANKS-1:0]       hit_valid;
  logic [READ_BITS-1:0]   hit_data [BANKS];
  logic [PAGE_BITS-1:0]   result_page [BANKS];

  // Reservations
  logic [COUNT_BITS-1:0]  free_places [BANKS];
  logic [BANKS-1:0]       place_free;
  logic [BANKS-1:0]       new_start;
  logic [1:0]             starts;
  logic [1:0]             started [3];
  logic [3:0]             entries_reserved;
  logic                   entry_room;
  logic                   two_entries_room;

  // Invalidation sequence
  assign command = invalidate_request & ~invalidating;
  assign sweep_last = sweeping & (sweep_set == 8'hff);
  assign settle_complete = settling & ~marked_any & prefetch_idle;
  assign invalidating_next = command | (invalidating & ~settle_complete);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      sweeping <= 1'b1;
      draining <= 1'b0;
      settling <= 1'b0;
      invalidating <= 1'b0;
      sweep_set <= '0;
      mark_pulse <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      sweeping <= (sweeping & ~sweep_last) | (draining & ~fill_busy);
      draining <= (command & ~sweeping) | (draining & fill_busy);
      settling <= (sweep_last & invalidating_next) | (settling & ~settle_complete);
      invalidating <= invalidating_next;
      if (sweeping) begin
        sweep_set <= sweep_set + 8'd1;
      end
      mark_pulse <= command;
      done_pulse <= settle_complete;
    end
  end

  assign sweep_busy = sweeping;
  assign invalidate_busy = invalidating;
  assign invalidate_done = done_pulse;
  assign invalidate_mark = mark_pulse;

  // Fill pipeline: read the set, pick a victim, write it
  assign fill_busy = fill_reading | fill_comparing | fill_writing;
  assign fill_ready = ~fill_busy & ~sweeping & ~draining;
  assign fill_accept = fill_valid & fill_ready;
  assign fill_read_bank = fill_page_q[0];
  assign fill_bank = fill_page_local[0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      set_invalid[w] = ~read_data[fill_bank][w][ENTRY_VALID];
    end
  end

  assign first_invalid[0] = set_invalid[0];
  assign first_invalid[1] = set_invalid[1] & ~set_invalid[0];
  assign first_invalid[2] = set_invalid[2] & ~(|set_invalid[1:0]);
  assign first_invalid[3] = set_invalid[3] & ~(|set_invalid[2:0]);
  assign random_way = 4'b0001 << lfsr[1:0];
  assign victim = (|set_invalid) ? first_invalid : random_way;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      fill_reading <= 1'b0;
      fill_comparing <= 1'b0;
      fill_writing <= 1'b0;
      fill_done_q <= 1'b0;
      lfsr <= 5'b00001;
    end else begin
      fill_reading <= fill_accept;
      fill_comparing <= fill_reading;
      fill_writing <= fill_comparing;
      fill_done_q <= fill_writing;
      if (fill_writing) begin
        lfsr <= {lfsr[3:0], lfsr[4] ^ lfsr[2]};
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (fill_accept) begin
      fill_page_q <= fill_page;
      fill_frame_q <= fill_frame;
      fill_attributes_q <= fill_attributes;
    end
    if (fill_comparing) begin
      fill_way <= victim;
    end
  end

  // The fill's page is registered again in the read cycle. The first
  // register is fed by the miss-merge table's page mux and is placed toward
  // the table, so the compare and the write take the copy, bank bit
  // included, which can sit beside the macros.
  always_ff @(posedge clk_gated) begin
    if (fill_reading) begin
      fill_page_local <= fill_page_q;
    end
  end

  assign fill_done = fill_done_q;

  // Bank arbitration in cycle 4: sweep, then fill, then replay, then new fetches
  assign lookups_open = ~sweeping & ~invalidating & read_queue_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_port[b] = (fill_reading & (fill_read_bank == b[0])) | (fill_writing & (fill_bank == b[0]));
      bank_open[b] = lookups_open & ~fill_port[b];
    end
  end

  assign replay_bank = replay_fetch[PAGE_LOW];
  assign replay_grant = replay_valid & bank_open[replay_bank];
  assign replay_ready = replay_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      new_open[b] = bank_open[b] & ~(replay_grant & (replay_bank == b[0]));
    end
  end

  // Each new lookup reserves a parking place of its bank and a walker
  // entry in case it misses
  assign vertex_bank = vertex_fetch_data[PAGE_LOW];
  assign index_bank = index_fetch_data[PAGE_LOW];
  assign place_free[0] = |free_places[0];
  assign place_free[1] = |free_places[1];
  assign vertex_want = vertex_fetch_valid & new_open[vertex_bank] & place_free[vertex_bank] & entry_room;
  assign index_want = index_fetch_valid & new_open[index_bank] & place_free[index_bank] & entry_room;
  assign both_allowed = (vertex_bank != index_bank) & two_entries_room;
  assign conflict = vertex_want & index_want & ~both_allowed;
  assign vertex_grant = vertex_want & (~conflict | ~prefer_index);
  assign index_grant = index_want & (~conflict | prefer_index);
  assign vertex_fetch_ready = vertex_grant;
  assign index_fetch_ready = index_grant;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      prefer_index <= 1'b0;
    end else if (conflict) begin
      prefer_index <= vertex_grant;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      start_replay[b] = replay_grant & (replay_bank == b[0]);
      start_vertex[b] = vertex_grant & (vertex_bank == b[0]);
      start_index[b] = index_grant & (index_bank == b[0]);
      lookup_start[b] = start_replay[b] | start_vertex[b] | start_index[b];
      start_fetch[b] = ({FETCH_BITS{start_replay[b]}} & replay_fetch)
                     | ({FETCH_BITS{start_vertex[b]}} & vertex_fetch_data)
                     | ({FETCH_BITS{start_index[b]}} & index_fetch_data);
    end
  end

  // Macro ports
  assign macro_write_data = {~sweeping, fill_page_local[PAGE_BITS-1:9], fill_frame_q, fill_attributes_q};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (sweeping) begin
        macro_address[b] = sweep_set;
      end else if (fill_port[b]) begin
        macro_address[b] = fill_page_q[8:1];
      end else begin
        macro_address[b] = start_fetch[b][SET_LOW+7:SET_LOW];
      end
      for (int w = 0; w < WAYS; w++) begin
        macro_write[b][w] = sweeping | (fill_writing & (fill_bank == b[0]) & fill_way[w]);
        macro_enable[b][w] = macro_write[b][w]
                           | (fill_reading & (fill_read_bank == b[0]))
                           | lookup_start[b];
      end
    end
  end

  mtu_sram_256x64 u_bank0_way0 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (read_data[0][0])
  );

  mtu_sram_256x64 u_bank0_way1 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (read_data[0][1])
  );

  mtu_sram_256x64 u_bank0_way2 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (read_data[0][2])
  );

  mtu_sram_256x64 u_bank0_way3 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0][3]),
    .address    (macro_address[0]),
    .write_data (macro_write_data),
    .read_data  (read_data[0][3])
  );

  mtu_sram_256x64 u_bank1_way0 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (read_data[1][0])
  );

  mtu_sram_256x64 u_bank1_way1 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (read_data[1][1])
  );

  mtu_sram_256x64 u_bank1_way2 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (read_data[1][2])
  );

  mtu_sram_256x64 u_bank1_way3 (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1][3]),
    .address    (macro_address[1]),
    .write_data (macro_write_data),
    .read_data  (read_data[1][3])
  );

  // Cycle 4 to 5
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      probe_valid <= '0;
      probe_replay <= '0;
    end else begin
      probe_valid <= lookup_start;
      probe_replay <= start_replay;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int b = 0; b < BANKS; b++) begin
      if (lookup_start[b]) begin
        probe_fetch[b] <= start_fetch[b];
      end
    end
    if (replay_grant) begin
      probe_place <= replay_place;
      probe_entry <= replay_entry;
    end
  end

  // Cycle 5: tag compare and way select. The held fill is the one being
  // written this cycle; a lookup that read the set a cycle earlier cannot
  // see it in the macro, so it takes the frame from the fill register.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (fill_comparing & (fill_bank == b[0])) begin
        tag_wanted[b] = fill_page_local[PAGE_BITS-1:9];
      end else begin
        tag_wanted[b] = probe_fetch[b][PAGE_HIGH:TAG_LOW];
      end
      way_translation[b] = '0;
      for (int w = 0; w < WAYS; w++) begin
        way_hit[b][w] = read_data[b][w][ENTRY_VALID]
                      & (read_data[b][w][ENTRY_VALID-1:ENTRY_TAG_LOW] == tag_wanted[b]);
        way_translation[b] = way_translation[b]
                           | ({(FRAME_BITS+ATTR_BITS){way_hit[b][w]}} & read_data[b][w][ENTRY_TAG_LOW-1:0]);
      end
      held_hit[b] = fill_writing & (fill_page_local == probe_fetch[b][PAGE_HIGH:PAGE_LOW]);
      lookup_hit[b] = (|way_hit[b]) | held_hit[b];
      if (held_hit[b]) begin
        translation[b] = {fill_frame_q, fill_attributes_q};
      end else begin
        translation[b] = way_translation[b];
      end
    end
  end

  // A fill never finds its own page in the set, because only the entry
  // that owns the page fills it and every copy is swept before it walks
  // again
  always_ff @(posedge clk_gated) begin
    if (!reset && fill_comparing) begin
      assert (way_hit[fill_bank] == '0);
    end
  end

  // Cycle 5 to 6
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      hit_valid <= '0;
      lookup_miss <= '0;
      lookup_replay <= '0;
    end else begin
      hit_valid <= probe_valid & lookup_hit;
      lookup_miss <= probe_valid & ~lookup_hit;
      lookup_replay <= probe_valid & probe_replay;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int b = 0; b < BANKS; b++) begin
      if (probe_valid[b]) begin
        hit_data[b] <= {probe_fetch[b][FETCH_BITS-1:KIND_BIT],
                        translation[b][ATTR_BITS-1:0],
                        translation[b][FRAME_BITS+ATTR_BITS-1:ATTR_BITS],
                        probe_fetch[b][PAGE_LOW-1:0]};
        result_page[b] <= probe_fetch[b][PAGE_HIGH:PAGE_LOW];
      end
    end
    if (|(probe_valid & probe_replay)) begin
      lookup_place <= probe_place;
      lookup_entry <= probe_entry;
    end
  end

  // The table compares its entries with the probe pages a cycle before the
  // miss arrives
  assign probe_page0 = probe_fetch[0][PAGE_HIGH:PAGE_LOW];
  assign probe_page1 = probe_fetch[1][PAGE_HIGH:PAGE_LOW];

  assign hit0_valid = hit_valid[0];
  assign hit0_data = hit_data[0];
  assign hit1_valid = hit_valid[1];
  assign hit1_data = hit_data[1];
  assign lookup_fetch0 = {hit_data[0][READ_BITS-1:KIND_BIT], result_page[0], hit_data[0][PAGE_LOW-1:0]};
  assign lookup_fetch1 = {hit_data[1][READ_BITS-1:KIND_BIT], result_page[1], hit_data[1][PAGE_LOW-1:0]};
  assign event_miss = {&lookup_miss, ^lookup_miss};

  // Free parking places of each bank not reserved by a lookup in flight.
  // A hit or a retired fault returns its place.
  assign new_start = (start_vertex | start_index);
  assign starts = 2'(new_start[0]) + 2'(new_start[1]);

  always_ff @(posedge clk_gated) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        free_places[b] <= COUNT_BITS'(BANK_PLACES);
      end else begin
        free_places[b] <= free_places[b]
                        + COUNT_BITS'(hit_valid[b])
                        + COUNT_BITS'(fault_valid & (fault_bank == b[0]))
                        - COUNT_BITS'(new_start[b]);
      end
    end
  end

  // The free-entry count from the miss-merge table shows an allocation
  // four cycles after the lookup started, so the starts of the last four
  // cycles are taken off it. The count may lag further while that table
  // is idle, which only errs on the safe side.
  assign entries_reserved = 4'(starts) + 4'(started[0]) + 4'(started[1]) + 4'(started[2]);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      started[0] <= '0;
      started[1] <= '0;
      started[2] <= '0;
      entry_room <= 1'b1;
      two_entries_room <= 1'b1;
    end else begin
      started[0] <= starts;
      started[1] <= started[0];
      started[2] <= started[1];
      entry_room <= 5'(entries_reserved) < free_entries;
      two_entries_room <= 5'(entries_reserved) + 5'd1 < free_entries;
    end
  end

  // Root gate enable from registered state only
  assign clock_enable = vertex_fetch_valid
                      | index_fetch_valid
                      | replay_valid
                      | fill_valid
                      | fault_valid
                      | invalidate_request
                      | sweeping
                      | invalidating
                      | fill_busy
                      | fill_done_q
                      | done_pulse
                      | (|probe_valid)
                      | (|hit_valid)
                      | (|lookup_miss);

endmodule
