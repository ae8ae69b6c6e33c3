// Dependency scoreboard. A meshlet holds a slot from allocation to launch, with
// its pending block count and status flags in flip-flops and its launch word
// parked in two single-port macros. Completions and walk faults count a slot
// down, and a round-robin pick over the slots at zero reads the launch word and
// frees the slot. The macros alternate on a fixed schedule, a park cycle and
// then a launch cycle, and the pick is made over two cycles to match.
module mtu_scoreboard
import mtu_pkg::*;
#(
  parameter int SB_ENTRIES = 128
) (
  input  logic                 clk_gated,
  input  logic                 reset,
  input  logic                 run,
  input  logic                 test_mode,
  output logic                 slot_available,
  output logic [SLOT_BITS-1:0] slot_id,
  input  logic                 park_valid,
  input  logic [PARK_BITS-1:0] park_word,
  input  logic                 cpl_valid,
  input  logic [CTAG_BITS-1:0] cpl_tag,
  input  logic                 cpl_error,
  input  logic                 fault_valid,
  input  logic [CTAG_BITS-1:0] fault_tag,
  output logic                 launch_valid,
  input  logic                 launch_ready,
  output logic [95:0]          launch_data,
  output logic                 scoreboard_empty,
  output logic                 event_launch,
  output logic                 event_launch_fault,
  output logic                 event_launch_error,
  output logic                 clock_enable
);

  localparam int GROUP_SIZE  = 16;
  localparam int INDEX_BITS  = 4;
  localparam int GROUP_BITS  = SLOT_BITS - INDEX_BITS;
  localparam int GROUPS      = (SB_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED      = GROUPS * GROUP_SIZE;
  localparam int FLAG_BITS   = 4;
  localparam int LAUNCH_BITS = PARK_BITS + FLAG_BITS;
  localparam int HIGH_BITS   = PARK_BITS - 64;

  // One-hot of the lowest set bit
  function automatic logic [15:0] lowest(input logic [15:0] request);
    logic [15:0] below;
    lowest = '0;
    for (int position = 0; position < 16; position++) begin
      below = request & ((16'd1 << position) - 16'd1);
      lowest[position] = request[position] & ~(|below);
    end
  endfunction

  // One-hot of the highest set bit
  function automatic logic [15:0] highest(input logic [15:0] request);
    logic [15:0] above;
    highest = '0;
    for (int position = 0; position < 16; position++) begin
      above = request & ~((16'd2 << position) - 16'd1);
      highest[position] = request[position] & ~(|above);
    end
  endfunction

  // The lowest request above the last grant, else the lowest request
  function automatic logic [15:0] round_robin(input logic [15:0] request, input logic [3:0] last);
    logic [15:0] above;
    above = request & (16'hFFFE << last);
    round_robin = (|above) ? lowest(above) : lowest(request);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = '0;
    for (int position = 0; position < 16; position++) begin
      if (onehot[position]) begin
        encode = encode | 4'(position);
      end
    end
  endfunction

  // Tag decode, predecoded by nibble and shared by every slot
  function automatic logic [SB_ENTRIES-1:0] decode(input logic enable, input logic [SLOT_BITS-1:0] slot);
    logic [15:0] high;
    logic [15:0] low;
    high = '0;
    low = '0;
    high[slot[7:4]] = enable;
    low[slot[3:0]] = 1'b1;
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      decode[entry] = high[entry / 16] & low[entry % 16];
    end
  endfunction

  // Slot state
  logic [SB_ENTRIES-1:0] slot_valid;
  logic [1:0]            slot_count [SB_ENTRIES];
  logic [FLAG_BITS-1:0]  slot_flags [SB_ENTRIES];
  logic [PADDED-1:0]     slot_ready;
  logic [PADDED-1:0]     slot_free;

  logic [SB_ENTRIES-1:0] offer_select;
  logic [SB_ENTRIES-1:0] park_select;
  logic [SB_ENTRIES-1:0] completion_select;
  logic [SB_ENTRIES-1:0] fault_select;
  logic [SB_ENTRIES-1:0] release_select;
  logic [PADDED-1:0]     release_padded;

  // Schedule
  logic launch_phase;

  // Park
  logic                 park_late;
  logic [SLOT_BITS-1:0] park_slot;
  logic                 park_write;

  // Free slot offer
  logic [GROUPS-1:0]     group_free;
  logic [INDEX_BITS-1:0] free_low [GROUPS];
  logic [INDEX_BITS-1:0] free_high [GROUPS];
  logic [GROUPS-1:0]     search_free;
  logic [INDEX_BITS-1:0] search_low [GROUPS];
  logic [INDEX_BITS-1:0] search_high [GROUPS];
  logic [GROUPS-1:0]     use_high;
  logic [INDEX_BITS-1:0] search_index [GROUPS];
  logic [15:0]           eligible;
  logic [15:0]           spare_group;
  logic [INDEX_BITS-1:0] spare_index;
  logic                  spare_available;
  logic [SLOT_BITS-1:0]  spare_slot;
  logic [1:0]            spare_stale;
  logic [15:0]           offer_high;
  logic [15:0]           offer_low;
  logic [INDEX_BITS-1:0] offer_index;

  // Launch pick
  logic [15:0]           group_request [GROUPS];
  logic [GROUPS-1:0]     candidate_valid;
  logic [15:0]           candidate_request;
  logic [INDEX_BITS-1:0] candidate_index [GROUPS];
  logic [INDEX_BITS-1:0] group_last [GROUPS];
  logic [GROUP_BITS-1:0] top_last;
  logic [15:0]           chosen_group;
  logic [INDEX_BITS-1:0] chosen_index;
  logic                  room;
  logic                  pick_now;
  logic                  pick_valid;
  logic [SLOT_BITS-1:0]  pick_slot;
  logic [15:0]           pick_high;
  logic [15:0]           pick_low;

  // Launch read and output queue
  logic [SLOT_BITS-1:0]   macro_address;
  logic [63:0]            low_data;
  // Bits above the park word read back as the zeros written there
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            high_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   read_valid;
  logic [FLAG_BITS-1:0]   picked_flags;
  logic [FLAG_BITS-1:0]   launch_flags;
  logic [LAUNCH_BITS-1:0] launch_word;
  logic                   head_valid;
  logic                   tail_valid;
  logic [LAUNCH_BITS-1:0] tail_data;
  logic                   launch_taken;

  // Clock enable
  logic count_changed;
  logic ready_seen;

  // Schedule
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      launch_phase <= 1'b0;
    end else begin
      launch_phase <= ~launch_phase;
    end
  end

  // Decodes
  // The intake parks only the slot on offer, so the park uses the offer's own
  // decode.
  assign completion_select = decode(cpl_valid, cpl_tag[CTAG_BITS-1:1]);
  assign fault_select      = decode(fault_valid, fault_tag[CTAG_BITS-1:1]);

  always_comb begin
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      offer_select[entry]   = offer_high[entry / 16] & offer_low[entry % 16];
      park_select[entry]    = park_valid & offer_select[entry];
      release_select[entry] = pick_high[entry / 16] & pick_low[entry % 16];
    end
  end

  always_comb begin
    slot_ready     = '0;
    slot_free      = '0;
    release_padded = '0;
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      slot_ready[entry]     = slot_valid[entry] & (slot_count[entry] == 2'd0);
      slot_free[entry]      = ~slot_valid[entry] & ~offer_select[entry];
      release_padded[entry] = release_select[entry];
    end
  end

  // Slot state
  // A completion and a walk fault may hit one slot in the same cycle, so the
  // count can fall by two at once.
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      for (int entry = 0; entry < SB_ENTRIES; entry++) begin
        if (park_select[entry]) begin
          slot_valid[entry] <= 1'b1;
        end else if (release_select[entry]) begin
          slot_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      if (park_select[entry]) begin
        slot_count[entry] <= 2'd2;
        slot_flags[entry] <= '0;
      end else begin
        slot_count[entry] <= slot_count[entry] - 2'(completion_select[entry]) - 2'(fault_select[entry]);
        if (fault_select[entry]) begin
          slot_flags[entry][{1'b0, fault_tag[0]}] <= 1'b1;
        end
        if (completion_select[entry]) begin
          slot_flags[entry][{1'b1, cpl_tag[0]}] <= cpl_error;
        end
      end
    end
  end

  // Free slot offer
  // The next offer is a spare found from registered state in two levels, which
  // keeps the park out of the search. Right after a park a group's lowest free
  // slot may be the new offer, and its highest is taken instead. A spare is
  // only masked against the offer that stood when it was found, so every new
  // offer keeps the gate open for the two edges that find a spare against it:
  // a park reloads the offer, and so does any edge at which no slot was on
  // offer. The intake parks two edges after the offer it uses, so the next
  // park always takes a spare that was found against the current offer.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] = |slot_free[group*GROUP_SIZE +: GROUP_SIZE];
      free_low[group]   = encode(lowest(slot_free[group*GROUP_SIZE +: GROUP_SIZE]));
      free_high[group]  = encode(highest(slot_free[group*GROUP_SIZE +: GROUP_SIZE]));
    end
  end

  always_ff @(posedge clk_gated) begin
    search_free <= group_free;
    for (int group = 0; group < GROUPS; group++) begin
      search_low[group]  <= free_low[group];
      search_high[group] <= free_high[group];
    end
  end

  assign offer_index = slot_id[INDEX_BITS-1:0];

  always_comb begin
    eligible = '0;
    for (int group = 0; group < GROUPS; group++) begin
      use_high[group]     = offer_high[group] & (search_low[group] == offer_index);
      search_index[group] = use_high[group] ? search_high[group] : search_low[group];
      eligible[group]     = search_free[group] & ~(use_high[group] & (search_high[group] == search_low[group]));
    end
  end

  assign spare_group = lowest(eligible);

  always_comb begin
    spare_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (spare_group[group]) begin
        spare_index = spare_index | search_index[group];
      end
    end
  end

  // The search runs two cycles past each new offer, so the spare settles on
  // a free slot other than the offer whether or not the gate stays open.
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      spare_available <= 1'b1;
      spare_slot      <= SLOT_BITS'(1);
      spare_stale     <= '0;
    end else begin
      spare_available <= |eligible;
      spare_slot      <= {encode(spare_group), spare_index};
      spare_stale     <= {spare_stale[0], park_valid | (~slot_available & spare_available)};
    end
  end

  // Offer, also kept decoded by nibble for the search mask
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      slot_available <= 1'b1;
      slot_id        <= '0;
      offer_high     <= 16'd1;
      offer_low      <= 16'd1;
    end else if (park_valid | ~slot_available) begin
      slot_available <= spare_available;
      slot_id        <= spare_slot;
      offer_high     <= spare_available ? (16'd1 << spare_slot[7:4]) : '0;
      offer_low      <= 16'd1 << spare_slot[3:0];
    end
  end

  // Park
  // A park in a launch cycle is written in the next cycle, from the intake's
  // park word, which holds until its next allocation.
  assign park_write = (park_valid & ~launch_phase) | park_late;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      park_late <= 1'b0;
    end else begin
      park_late <= park_valid & launch_phase;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (park_valid) begin
      park_slot <= slot_id;
    end
  end

  // Launch pick, first level
  // Each group of 16 slots offers one candidate, chosen in the launch cycle.
  // The slot being read in that cycle is masked, because it is freed only at
  // the end of the cycle.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_request[group] = slot_ready[group*GROUP_SIZE +: GROUP_SIZE] & ~release_padded[group*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      candidate_valid <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        candidate_valid[group] <= |group_request[group];
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int group = 0; group < GROUPS; group++) begin
      candidate_index[group] <= encode(round_robin(group_request[group], group_last[group]));
    end
  end

  // Launch pick, second level
  // The pick is made in the park cycle, and only with a place in the output
  // queue kept for its word.
  assign candidate_request = 16'(candidate_valid);
  assign chosen_group      = round_robin(candidate_request, top_last);

  always_comb begin
    chosen_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (chosen_group[group]) begin
        chosen_index = chosen_index | candidate_index[group];
      end
    end
  end

  assign room     = ~tail_valid & ~(head_valid & read_valid);
  assign pick_now = ~launch_phase & room & (|candidate_valid);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      pick_valid <= 1'b0;
      top_last   <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_last[group] <= '0;
      end
    end else begin
      pick_valid <= pick_now;
      if (pick_now) begin
        top_last <= encode(chosen_group);
        for (int group = 0; group < GROUPS; group++) begin
          if (chosen_group[group]) begin
            group_last[group] <= candidate_index[group];
          end
        end
      end
    end
  end

  // Pick, also kept decoded by nibble as the release select
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      pick_high <= '0;
    end else begin
      pick_high <= pick_now ? chosen_group : '0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (pick_now) begin
      pick_slot <= {encode(chosen_group), chosen_index};
      pick_low  <= 16'd1 << chosen_index;
    end
  end

  // Park and launch macros
  assign macro_address = launch_phase ? pick_slot : (park_late ? park_slot : slot_id);

  mtu_sram_256x64 u_park_low (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (park_write | pick_valid),
    .write      (park_write),
    .address    (macro_address),
    .write_data (park_word[63:0]),
    .read_data  (low_data)
  );

  mtu_sram_256x64 u_park_high (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (park_write | pick_valid),
    .write      (park_write),
    .address    (macro_address),
    .write_data ({{(64 - HIGH_BITS){1'b0}}, park_word[PARK_BITS-1:64]}),
    .read_data  (high_data)
  );

  // Launch read
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_comb begin
    picked_flags = '0;
    for (int entry = 0; entry < SB_ENTRIES; entry++) begin
      if (release_select[entry]) begin
        picked_flags = picked_flags | slot_flags[entry];
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (pick_valid) begin
      launch_flags <= picked_flags;
    end
  end

  assign launch_word = {launch_flags, high_data[HIGH_BITS-1:0], low_data};

  // Output queue
  // The head register drives the port, and the tail catches a word that lands
  // while the head waits.
  assign launch_valid = head_valid & run;
  assign launch_taken = launch_valid & launch_ready;

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~launch_taken) | tail_valid | read_valid;
      tail_valid <= (head_valid & ~launch_taken) ? (tail_valid | read_valid) : (tail_valid & read_valid);
    end
  end

  always_ff @(posedge clk_gated) begin
    if ((~head_valid | launch_taken) & (tail_valid | read_valid)) begin
      launch_data <= tail_valid ? tail_data : launch_word;
    end
    if (read_valid) begin
      tail_data <= launch_word;
    end
  end

  // Events and empty
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      event_launch       <= 1'b0;
      event_launch_fault <= 1'b0;
      event_launch_error <= 1'b0;
      scoreboard_empty   <= 1'b1;
    end else begin
      event_launch       <= launch_taken;
      event_launch_fault <= launch_taken & (|launch_data[93:92]);
      event_launch_error <= launch_taken & (|launch_data[95:94]);
      scoreboard_empty   <= ~(|slot_valid) & ~park_valid & ~read_valid & ~head_valid;
    end
  end

  // Clock enable
  // The OR of the ready slots is too wide to reach the root gate in the same
  // cycle, so it is registered. A slot becomes ready only after a completion or
  // a fault, whose flag covers the cycle until the register catches up.
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      count_changed <= 1'b0;
      ready_seen    <= 1'b0;
    end else begin
      count_changed <= cpl_valid | fault_valid;
      ready_seen    <= |slot_ready;
    end
  end

  assign clock_enable = park_valid | (|spare_stale) | cpl_valid | fault_valid | count_changed | ready_seen | pick_valid | read_valid | head_valid | event_launch;

endmodule
