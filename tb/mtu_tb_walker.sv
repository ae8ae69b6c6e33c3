`timescale 1ns/1ps
// Page walker: answers walks from the case's page table, fills in any order
module mtu_tb_walker (
  input  logic        sample,
  input  logic        drive,
  input  longint      cycle,
  input  logic        armed,
  input  logic        core_run,

  input  logic        walk_link_up,
  input  logic        walk_req_valid,
  output logic        walk_req_ready,
  input  logic [47:0] walk_req_data,
  output logic        walk_fill_valid,
  input  logic        walk_fill_ready,
  output logic [63:0] walk_fill_data,

  input  int          latency_min,
  input  int          latency_max,
  input  int          ready_percent,
  input  int          stall_max,
  input  logic        in_order,
  input  logic        hold_fills,
  input  int          version,
  input  logic [7:0]  context_a,
  input  logic [7:0]  context_b,

  output int          outstanding,
  output int          outstanding_peak,
  output int          walks_total,
  output int          fills_total,
  output longint      last_fill_cycle,
  output int          longest_wait
);

  typedef struct packed {
    logic        released;
    logic [3:0]  entry;
    logic [35:0] page;
    logic [63:0] fill;
    longint      due;
  } walk_t;

  walk_t       walks[$];
  walk_t       current;
  bit          fill_active = 0;
  bit          request_waiting = 0;
  logic [47:0] waiting_data = '0;
  int          wait_cycles = 0;
  int          stall_left = 0;
  bit          entry_busy[16];
  int          page_walks[logic [35:0]];
  logic [37:0] table_entry[logic [47:0]];
  int          seed = 1;
  int unsigned random_state = 1;
  int          errors = 0;
  int          max_errors = 1;
  string       test;
  logic [87:0] pages [0:8191];
  logic [35:0] held_page = '0;
  bit          page_held = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns walker: %s", $realtime, message);
    errors++;
    if (errors >= max_errors) $finish;
  endfunction

  function automatic int walks_of(logic [35:0] page);
    if (!page_walks.exists(page)) return 0;
    return page_walks[page];
  endfunction

  // The newest walk is answered even while fills are held
  function automatic void release_newest();
    if (walks.size() > 0) walks[walks.size() - 1].released = 1;
  endfunction

  function automatic void release_page(logic [35:0] page);
    foreach (walks[index]) if (walks[index].page == page) walks[index].released = 1;
  endfunction

  function automatic void clear_peak();
    outstanding_peak = 0;
  endfunction

  // Fills of the held page wait until it is freed, while every other walk
  // is answered as usual
  function automatic void hold_page(logic [35:0] page);
    held_page = page;
    page_held = 1;
  endfunction

  function automatic void free_page();
    page_held = 0;
  endfunction

  // Page table of the case, keyed by version, context and page
  initial begin
    for (int entry = 0; entry < 16; entry++) entry_busy[entry] = 0;
    void'($value$plusargs("errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    for (int line = 0; line < 8192; line++) pages[line] = '0;
    $readmemh({"tests/cases/", test, "/pages.hex"}, pages);
    for (int line = 1; line <= int'(pages[0]) && line < 8192; line++) begin
      table_entry[pages[line][85:38]] = pages[line][37:0];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h7F4A7C15 ^ seed;
    if (random_state == 0) random_state = 1;
    walk_req_ready = 0;
    walk_fill_valid = 0;
    walk_fill_data = '0;
    walks_total = 0;
    fills_total = 0;
    last_fill_cycle = 0;
    outstanding_peak = 0;
    longest_wait = 0;
  end

  assign outstanding = walks.size() + int'(fill_active);

  // Walk requests and fills as the block sees them
  always @(posedge sample) begin
    logic [35:0] page;
    logic [3:0]  entry;
    logic [7:0]  context_id;
    logic [47:0] key;
    logic [37:0] translation;
    logic [63:0] fill;

    // A waiting request holds its valid and data. The run level gates
    // walk_req_valid, so a core reset may drop it at the edge where it falls.
    if (armed && request_waiting && core_run && (!walk_req_valid || walk_req_data != waiting_data)) begin
      fail($sformatf("walk request %h not held in cycle %0d after walk_req_ready was low: valid %b data %h",
                     waiting_data, cycle, walk_req_valid, walk_req_data));
    end
    request_waiting = armed && walk_req_valid && !walk_req_ready;
    waiting_data = walk_req_data;
    wait_cycles = request_waiting ? wait_cycles + 1 : 0;
    if (wait_cycles > longest_wait) longest_wait = wait_cycles;

    if (armed && !walk_link_up && walk_req_valid && walk_req_ready) begin
      fail($sformatf("walk %h taken while walk_link_up is low", walk_req_data));
    end
    if (!armed || !walk_link_up) begin
      walks.delete();
      fill_active = 0;
      for (int index = 0; index < 16; index++) entry_busy[index] = 0;
    end else begin
      if (walk_req_valid && walk_req_ready) begin
        page = walk_req_data[35:0];
        entry = walk_req_data[39:36];
        context_id = walk_req_data[47:40];
        walks_total++;
        if (page_walks.exists(page)) page_walks[page]++;
        else page_walks[page] = 1;
        if (entry_busy[entry]) fail($sformatf("entry %0d walked again before its fill", entry));
        foreach (walks[index]) begin
          if (walks[index].page == page) fail($sformatf("second walk of page %h while one is outstanding", page));
        end
        if (fill_active && current.page == page) fail($sformatf("second walk of page %h while one is outstanding", page));
        if (context_id != context_a && context_id != context_b) begin
          fail($sformatf("walk of page %h carries context %h, expected %h", page, context_id, context_a));
        end
        key = {4'(version), context_id, page};
        if (!table_entry.exists(key)) begin
          fail($sformatf("walk of page %h context %h that no descriptor of the case uses", page, context_id));
          translation = '0;
        end else begin
          translation = table_entry[key];
        end
        entry_busy[entry] = 1;
        fill = {next_random(), next_random()};
        fill[40:37] = entry;
        fill[36] = translation[36];
        if (!translation[36]) fill[35:0] = translation[35:0];
        walks.push_back('{released: 0, entry: entry, page: page, fill: fill, due: cycle + pick(latency_min, latency_max)});
        if (walks.size() + int'(fill_active) > outstanding_peak) outstanding_peak = walks.size() + int'(fill_active);
      end
      if (walk_fill_valid && walk_fill_ready) begin
        entry_busy[current.entry] = 0;
        fill_active = 0;
        fills_total++;
        last_fill_cycle = cycle;
      end
    end
  end

  // Fill valid is held until the block takes it
  always @(posedge drive) begin
    int chosen;
    int eligible;

    // Ready low in stalls of 1 to stall_max cycles
    if (stall_left > 0) begin
      stall_left--;
      walk_req_ready = 0;
    end else begin
      walk_req_ready = int'(next_random() % 100) < ready_percent;
      if (!walk_req_ready) stall_left = pick(1, stall_max) - 1;
    end

    if (!walk_link_up) fill_active = 0;
    if (!fill_active && walk_link_up && armed) begin
      chosen = -1;
      if (in_order && !hold_fills && !page_held) begin
        if (walks.size() > 0 && walks[0].due <= cycle) chosen = 0;
      end else begin
        eligible = 0;
        for (int index = 0; index < walks.size(); index++) begin
          if (walks[index].due <= cycle && (!hold_fills || walks[index].released)
              && !(page_held && walks[index].page == held_page)) begin
            eligible++;
            if (next_random() % eligible == 0) chosen = index;
          end
        end
      end
      if (chosen >= 0) begin
        current = walks[chosen];
        walks.delete(chosen);
        fill_active = 1;
      end
    end
    walk_fill_valid = fill_active;
    walk_fill_data = fill_active ? current.fill : {next_random(), next_random()};
  end

endmodule
