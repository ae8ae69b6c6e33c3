`timescale 1ns/1ps
// Self-checking top-level testbench of mtu; +test=NAME picks the run
module mtu_tb;

  localparam int MAX_MESHLETS = 16384;
  localparam int MAX_ROWS = 1024;
  localparam logic [31:0] BLOCK_ID = 32'h4D54_5531;
  localparam logic [63:0] SLOT_FIELD = 64'h0000_7F80_0000_0000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CONTEXT = 12'h008;
  localparam logic [11:0] INVALIDATE = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] LAUNCH_COUNT = 12'h018;
  localparam logic [11:0] MISS_COUNT = 12'h01C;
  localparam logic [11:0] WALK_COUNT = 12'h020;
  localparam logic [11:0] FAULT_COUNT = 12'h024;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // Run options
  string  test;
  string  power_order = "fabric_first";
  int     seed = 1;
  int     max_errors = 1;
  real    period_ns = 1.111;
  int     errors = 0;
  longint watchdog_cycles = 100000;

  // The bench cannot set SB_ENTRIES, so a block built at another size runs
  // with +slots=N. +stream=N sets the meshlets of each slot stream round.
  int     slots = 118;
  int     stream_length = 1000;

  // Clocks and the bench's sample and drive strobes
  logic   clk = 0;
  logic   hclk = 0;
  logic   sample = 0;
  logic   drive = 0;
  logic   hsample = 0;
  logic   hdrive = 0;
  logic   rst_n = 0;
  logic   hresetn = 0;
  longint cycle = 0;

  // Ports of the block
  logic         desc_valid = 0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         pw_valid;
  logic         pw_ready;
  logic [9:0]   pw_addr;
  logic [127:0] pw_data;
  logic         launch_valid;
  logic         launch_ready = 0;
  logic [95:0]  launch_data;
  logic         pr_req_valid;
  logic         pr_req_ready;
  logic [9:0]   pr_req_addr;
  logic         pr_rsp_valid;
  logic         pr_rsp_ready;
  logic [127:0] pr_rsp_data;
  logic         l2_link_up;
  logic         l2_req_valid;
  logic [63:0]  l2_req_data;
  logic         l2_req_credit;
  logic         l2_cpl_valid;
  logic [8:0]   l2_cpl_tag;
  logic         l2_cpl_error;
  logic         walk_link_up;
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [47:0]  walk_req_data;
  logic         walk_fill_valid;
  logic         walk_fill_ready;
  logic [63:0]  walk_fill_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic [15:0]  scan_out;

  mtu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .pw_valid        (pw_valid),
    .pw_ready        (pw_ready),
    .pw_addr         (pw_addr),
    .pw_data         (pw_data),
    .launch_valid    (launch_valid),
    .launch_ready    (launch_ready),
    .launch_data     (launch_data),
    .pr_req_valid    (pr_req_valid),
    .pr_req_ready    (pr_req_ready),
    .pr_req_addr     (pr_req_addr),
    .pr_rsp_valid    (pr_rsp_valid),
    .pr_rsp_ready    (pr_rsp_ready),
    .pr_rsp_data     (pr_rsp_data),
    .l2_link_up      (l2_link_up),
    .l2_req_valid    (l2_req_valid),
    .l2_req_data     (l2_req_data),
    .l2_req_credit   (l2_req_credit),
    .l2_cpl_valid    (l2_cpl_valid),
    .l2_cpl_tag      (l2_cpl_tag),
    .l2_cpl_error    (l2_cpl_error),
    .walk_link_up    (walk_link_up),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (walk_fill_data),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // Agent settings
  int         l2_latency_min = 60;
  int         l2_latency_max = 60;
  int         credit_delay_min = 3;
  int         credit_delay_max = 3;
  int         first_credit_delay = 2;
  logic       l2_in_order = 1;
  logic       hold_credits = 0;
  int         walk_latency_min = 40;
  int         walk_latency_max = 40;
  int         walk_ready_percent = 100;
  int         walk_stall_max = 1;
  logic       walk_in_order = 1;
  logic       hold_fills = 0;
  int         page_version = 0;
  logic [7:0] context_a = 8'h00;
  logic [7:0] context_b = 8'h00;
  int         write_percent = 0;
  int         read_percent = 0;
  int         rsp_ready_percent = 100;
  logic [9:0] payload_base = '0;
  logic [9:0] payload_mask = 10'h3FF;

  int     l2_outstanding;
  int     l2_requests;
  int     walks_outstanding;
  int     walks_peak;
  int     walks_total;
  int     fills_total;
  longint last_fill_cycle;
  int     walk_wait_longest;
  int     payload_writes;
  int     payload_reads;
  int     payload_pending;
  int     payload_queued;
  logic   core_sync1 = 0;
  logic   core_sync2 = 0;

  mtu_tb_l2 u_l2 (
    .sample             (sample),
    .drive              (drive),
    .cycle              (cycle),
    .armed              (armed),
    .l2_link_up         (l2_link_up),
    .l2_req_valid       (l2_req_valid),
    .l2_req_data        (l2_req_data),
    .l2_req_credit      (l2_req_credit),
    .l2_cpl_valid       (l2_cpl_valid),
    .l2_cpl_tag         (l2_cpl_tag),
    .l2_cpl_error       (l2_cpl_error),
    .latency_min        (l2_latency_min),
    .latency_max        (l2_latency_max),
    .credit_delay_min   (credit_delay_min),
    .credit_delay_max   (credit_delay_max),
    .first_credit_delay (first_credit_delay),
    .in_order           (l2_in_order),
    .hold_credits       (hold_credits),
    .outstanding        (l2_outstanding),
    .requests_total     (l2_requests)
  );

  mtu_tb_walker u_walker (
    .sample           (sample),
    .drive            (drive),
    .cycle            (cycle),
    .armed            (armed),
    .core_run         (core_sync2),
    .walk_link_up     (walk_link_up),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_data    (walk_req_data),
    .walk_fill_valid  (walk_fill_valid),
    .walk_fill_ready  (walk_fill_ready),
    .walk_fill_data   (walk_fill_data),
    .latency_min      (walk_latency_min),
    .latency_max      (walk_latency_max),
    .ready_percent    (walk_ready_percent),
    .stall_max        (walk_stall_max),
    .in_order         (walk_in_order),
    .hold_fills       (hold_fills),
    .version          (page_version),
    .context_a        (context_a),
    .context_b        (context_b),
    .outstanding      (walks_outstanding),
    .outstanding_peak (walks_peak),
    .walks_total      (walks_total),
    .fills_total      (fills_total),
    .last_fill_cycle  (last_fill_cycle),
    .longest_wait     (walk_wait_longest)
  );

  mtu_tb_ahb u_ahb (
    .hclk       (hclk),
    .hsample    (hsample),
    .hdrive     (hdrive),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq)
  );

  mtu_tb_payload u_payload (
    .sample            (sample),
    .drive             (drive),
    .cycle             (cycle),
    .armed             (armed),
    .core_run          (core_sync2),
    .pw_valid          (pw_valid),
    .pw_ready          (pw_ready),
    .pw_addr           (pw_addr),
    .pw_data           (pw_data),
    .pr_req_valid      (pr_req_valid),
    .pr_req_ready      (pr_req_ready),
    .pr_req_addr       (pr_req_addr),
    .pr_rsp_valid      (pr_rsp_valid),
    .pr_rsp_ready      (pr_rsp_ready),
    .pr_rsp_data       (pr_rsp_data),
    .write_percent     (write_percent),
    .read_percent      (read_percent),
    .rsp_ready_percent (rsp_ready_percent),
    .address_base      (payload_base),
    .address_mask      (payload_mask),
    .writes_done       (payload_writes),
    .reads_done        (payload_reads),
    .pending           (payload_pending),
    .queued            (payload_queued)
  );

  // Reporting

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    errors++;
    if (errors >= max_errors) $finish;
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  int unsigned random_state = 1;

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

  // Clock generation with strobes 50 ps before and 100 ps after each edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - 0.05) sample = 1;
      #0.05 clk = 1;
      sample = 0;
      #0.1 drive = 1;
      #(period_ns / 2.0 - 0.1) clk = 0;
      drive = 0;
    end
  end

  // hclk starts late in the core-first power-up
  bit hclk_start = 0;

  initial begin
    string order;
    if ($value$plusargs("power_up=%s", order) && order == "core_first") wait (hclk_start == 1);
    #0.437;
    forever begin
      #1.15 hsample = 1;
      #0.1 hclk = 1;
      hsample = 0;
      #0.1 hdrive = 1;
      #1.15 hclk = 0;
      hdrive = 0;
    end
  end

  // Core run level as the interface defines it
  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    cycle <= cycle + 1;
    if (cycle >= 3) armed <= 1;
  end

  // Case files written by the reference model
  logic [127:0] desc_mem [0:MAX_ROWS];
  logic [223:0] expect_mem [0:8*MAX_ROWS];
  logic [87:0]  page_mem [0:8191];
  logic [11:0]  variant_mem [0:15];
  int           rows = 0;
  int           variants = 1;
  int           page_lines = 0;

  task automatic load_case();
    string base;
    base = {"tests/cases/", test, "/"};
    for (int line = 0; line <= MAX_ROWS; line++) desc_mem[line] = '0;
    for (int line = 0; line <= 8 * MAX_ROWS; line++) expect_mem[line] = '0;
    for (int line = 0; line < 8192; line++) page_mem[line] = '0;
    for (int line = 0; line < 16; line++) variant_mem[line] = '0;
    $readmemh({base, "desc.hex"}, desc_mem);
    $readmemh({base, "expect.hex"}, expect_mem);
    $readmemh({base, "pages.hex"}, page_mem);
    $readmemh({base, "variants.hex"}, variant_mem);
    rows = int'(desc_mem[0]);
    variants = int'(expect_mem[0][31:16]);
    page_lines = int'(page_mem[0]);
    if (rows == 0 || rows > MAX_ROWS || variants == 0 || rows * variants > 8 * MAX_ROWS || page_lines == 0) begin
      fail($sformatf("case files of %s missing or malformed (rows %0d variants %0d pages %0d)", test, rows, variants, page_lines));
      finish_run();
    end
  endtask

  function automatic logic [223:0] expectation(int row, int variant);
    return expect_mem[1 + row * variants + variant];
  endfunction

  function automatic logic [63:0] expected_request(int row, int variant, int kind);
    logic [223:0] word;
    word = expectation(row, variant);
    return kind == 1 ? word[127:64] : word[63:0];
  endfunction

  function automatic logic [95:0] expected_launch(int row, int variant);
    logic [223:0] word;
    word = expectation(row, variant);
    return word[223:128];
  endfunction

  function automatic int variant_of(int version, int context_id);
    for (int variant = 0; variant < variants; variant++) begin
      if (variant_mem[1 + variant] == {4'(version), 8'(context_id)}) return variant;
    end
    return -1;
  endfunction

  // Meshlets in flight, by stream position
  int     inst_row [MAX_MESHLETS];
  bit     inst_live [MAX_MESHLETS];
  int     inst_mask [MAX_MESHLETS];
  int     inst_slot [MAX_MESHLETS];
  bit     inst_requested [MAX_MESHLETS][2];
  bit     inst_completed [MAX_MESHLETS][2];
  bit     inst_error [MAX_MESHLETS][2];
  longint inst_completion [MAX_MESHLETS][2];
  longint inst_accept_cycle [MAX_MESHLETS];
  logic [3:0] inst_status [MAX_MESHLETS];
  int     row_live [MAX_ROWS];
  int     shape_live [2][1024];
  int     slot_owner [256];
  int     tag_inst [512];
  int     tag_mask [512];

  // Launch pick order: the last slot launched from each group of 16, and
  // the slots of a directed burst in launch order
  int     group_grant [16];
  int     order_slots [$];
  bit     order_record = 0;

  // Bank conflicts: the kind of each L2 request while recorded
  int     kind_order [$];
  bit     kind_record = 0;

  // Replay order: the row parked in each place of bank 0 and the last place
  // served, where 31 stands for a pointer that lets place 0 come first (one
  // in bank 1, or one cleared by a core reset). The rows of the vertex reads
  // are recorded while a fill's replays go out.
  int     place_row [32];
  int     place_last = 31;
  int     replay_rows [$];
  bit     replay_record = 0;

  int     accepted = 0;
  int     live_count = 0;
  int     live_peak = 0;
  int     lost_count = 0;
  int     launches = 0;
  int     launches_since_reset = 0;
  int     faulty_since_reset = 0;
  int     walks_at_reset = 0;
  int     requests_seen = 0;
  int     index_requests_seen = 0;
  int     completions_seen = 0;
  longint last_request_cycle = 0;
  longint last_accept_cycle = 0;
  longint last_launch_cycle = 0;
  logic [3:0] irq_model = '0;
  int     accept_mask = 1;
  bit     intake_frozen = 0;
  longint no_accept_before = 0;
  bit     read_done = 1;
  longint run_rise_cycle = 0;

  // Source and sink state
  int     desc_queue[$];
  int     desc_row = -1;
  int     desc_gap_percent = 0;
  bit     desc_taken = 0;
  bit     desc_handshake_before = 0;
  int     stream_rows [$];
  int     stream_next = 0;
  int     stream_left = 0;
  int     launch_percent = 100;
  bit     launch_hold = 0;
  bit     launch_bursty = 0;

  // Output checks state
  bit     armed = 0;
  bit     run_before = 0;
  int     up_count = 0;
  bit     launch_held = 0;
  logic [95:0] launch_held_data;

  initial begin
    for (int index = 0; index < MAX_ROWS; index++) row_live[index] = -1;
    for (int index = 0; index < 1024; index++) begin
      shape_live[0][index] = -1;
      shape_live[1][index] = -1;
    end
    for (int index = 0; index < 256; index++) slot_owner[index] = -1;
    for (int index = 0; index < 512; index++) tag_inst[index] = -1;
    for (int index = 0; index < MAX_MESHLETS; index++) inst_live[index] = 0;
    for (int index = 0; index < 16; index++) group_grant[index] = -1;
  end

  function automatic int vertex_shape(logic [127:0] descriptor);
    return int'({descriptor[41:36], descriptor[45:42]});
  endfunction

  function automatic int index_shape(logic [127:0] descriptor);
    return int'({descriptor[87:82], descriptor[91:88]});
  endfunction

  function automatic void lose_all();
    for (int id = 0; id < accepted; id++) begin
      if (inst_live[id]) begin
        inst_live[id] = 0;
        lost_count++;
      end
    end
    for (int index = 0; index < MAX_ROWS; index++) row_live[index] = -1;
    for (int index = 0; index < 1024; index++) begin
      shape_live[0][index] = -1;
      shape_live[1][index] = -1;
    end
    for (int index = 0; index < 256; index++) slot_owner[index] = -1;
    for (int index = 0; index < 512; index++) tag_inst[index] = -1;
    for (int index = 0; index < 16; index++) group_grant[index] = -1;
    live_count = 0;
    launches_since_reset = 0;
    faulty_since_reset = 0;
    walks_at_reset = walks_total;
    irq_model = '0;
  endfunction

  function automatic void accept_descriptor(int row);
    int id;
    logic [127:0] descriptor;
    if (accepted >= MAX_MESHLETS) begin
      fail("bench: more descriptors than it can track");
      return;
    end
    if (intake_frozen) fail($sformatf("descriptor of row %0d accepted while a context change holds intake", row));
    if (cycle < no_accept_before) fail($sformatf("descriptor of row %0d accepted before the invalidation of a context change can have ended", row));
    if (row_live[row] >= 0) fail($sformatf("bench: row %0d offered while still in flight", row));
    id = accepted;
    accepted++;
    descriptor = desc_mem[1 + row];
    inst_row[id] = row;
    inst_live[id] = 1;
    inst_mask[id] = accept_mask;
    inst_slot[id] = -1;
    inst_accept_cycle[id] = cycle;
    inst_status[id] = '0;
    for (int kind = 0; kind < 2; kind++) begin
      inst_requested[id][kind] = 0;
      inst_completed[id][kind] = 0;
      inst_error[id][kind] = 0;
    end
    row_live[row] = id;
    shape_live[0][vertex_shape(descriptor)] = id;
    shape_live[1][index_shape(descriptor)] = id;
    live_count++;
    if (live_count > live_peak) live_peak = live_count;
    last_accept_cycle = cycle;
  endfunction

  function automatic bit resolved(int id);
    for (int kind = 0; kind < 2; kind++) begin
      if (inst_requested[id][kind] && !inst_completed[id][kind]) return 0;
    end
    return 1;
  endfunction

  // A meshlet holds its slot until it is ready to launch: every block read
  // and completed, or with no read at all where the case lets it fault
  function automatic bit finished(int id);
    bit fault_allowed;
    for (int kind = 0; kind < 2; kind++) begin
      if (inst_requested[id][kind] && !inst_completed[id][kind]) return 0;
      if (!inst_requested[id][kind]) begin
        fault_allowed = 0;
        for (int variant = 0; variant < variants; variant++) begin
          if ((inst_mask[id] & (1 << variant)) && expected_request(inst_row[id], variant, kind)[63]) fault_allowed = 1;
        end
        if (!fault_allowed) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void check_request(logic [63:0] word);
    int kind;
    int slot;
    int id;
    int row;
    int owner;
    int matched;
    logic [63:0] wanted;
    kind = int'(word[38]);
    slot = int'(word[46:39]);
    id = shape_live[kind][int'({word[5:0], word[37:34]})];
    requests_seen++;
    if (kind == 1) index_requests_seen++;
    if (kind_record) kind_order.push_back(kind);
    last_request_cycle = cycle;
    if (id < 0) begin
      fail($sformatf("L2 request %h matches no meshlet in flight", word));
      return;
    end
    row = inst_row[id];
    if (replay_record && kind == 0) replay_rows.push_back(row);
    if (inst_requested[id][kind]) fail($sformatf("second L2 request %h for block %0d of row %0d", word, kind, row));
    matched = 0;
    wanted = '0;
    for (int variant = 0; variant < variants; variant++) begin
      if (inst_mask[id] & (1 << variant)) begin
        if (wanted == 0) wanted = expected_request(row, variant, kind);
        if (!expected_request(row, variant, kind)[63] && (word & ~SLOT_FIELD) == expected_request(row, variant, kind)) matched |= 1 << variant;
      end
    end
    tag_mask[word[46:38]] = matched;
    if (matched == 0) fail($sformatf("L2 request %h for block %0d of row %0d, expected %h with any slot", word, kind, row, wanted));
    if (inst_slot[id] >= 0) begin
      if (inst_slot[id] != slot) fail($sformatf("row %0d requests on slots %0d and %0d", row, inst_slot[id], slot));
    end else begin
      owner = slot_owner[slot];
      if (owner >= 0 && owner != id && inst_live[owner] && !finished(owner)) begin
        fail($sformatf("row %0d takes slot %0d held by row %0d", row, slot, inst_row[owner]));
      end
      slot_owner[slot] = id;
      inst_slot[id] = slot;
    end
    tag_inst[word[46:38]] = id;
    inst_requested[id][kind] = 1;
  endfunction

  function automatic void check_completion(logic [8:0] tag, logic error);
    int id;
    id = tag_inst[tag];
    completions_seen++;
    if (id < 0) begin
      fail($sformatf("bench: completion for tag %h that no meshlet waits on", tag));
      return;
    end
    inst_completed[id][tag[0]] = 1;
    inst_error[id][tag[0]] = error;
    inst_completion[id][tag[0]] = cycle;
    tag_inst[tag] = -1;
  endfunction

  function automatic void check_launch(logic [95:0] word);
    int row;
    int id;
    int first;
    int count;
    bit fault_allowed;
    logic [3:0] status;
    logic [95:0] wanted;
    row = int'(word[65:56]);
    if (row >= rows || row_live[row] < 0) begin
      fail($sformatf("launch %h of no meshlet in flight (row %0d)", word, row));
      return;
    end
    id = row_live[row];
    first = -1;
    count = 0;
    for (int variant = 0; variant < variants; variant++) begin
      if (inst_mask[id] & (1 << variant)) begin
        if (first < 0) first = variant;
        count++;
      end
    end
    wanted = expected_launch(row, first);
    if (word[91:0] != wanted[91:0]) fail($sformatf("launch %h of row %0d, expected %h", word, row, wanted));
    status = '0;
    for (int kind = 0; kind < 2; kind++) begin
      if (inst_requested[id][kind]) begin
        if (!inst_completed[id][kind]) fail($sformatf("row %0d launched before block %0d was read", row, kind));
        else if (inst_completion[id][kind] >= cycle) fail($sformatf("row %0d launched in the cycle of its completion", row));
        status[2 + kind] = inst_error[id][kind];
      end else begin
        status[kind] = 1;
        fault_allowed = 0;
        for (int variant = 0; variant < variants; variant++) begin
          if ((inst_mask[id] & (1 << variant)) && expected_request(row, variant, kind)[63]) fault_allowed = 1;
        end
        if (!fault_allowed) fail($sformatf("row %0d launched with block %0d neither read nor faulted", row, kind));
      end
    end
    if (word[95:92] != status) fail($sformatf("launch of row %0d has status %b, expected %b", row, word[95:92], status));
    inst_status[id] = word[95:92];
    if (count == 1 && word != wanted) fail($sformatf("launch %h of row %0d differs from the model's %h", word, row, wanted));
    inst_live[id] = 0;
    row_live[row] = -1;
    for (int kind = 0; kind < 2; kind++) begin
      if (shape_live[kind][kind == 0 ? vertex_shape(desc_mem[1 + row]) : index_shape(desc_mem[1 + row])] == id) begin
        shape_live[kind][kind == 0 ? vertex_shape(desc_mem[1 + row]) : index_shape(desc_mem[1 + row])] = -1;
      end
    end
    if (inst_slot[id] >= 0 && slot_owner[inst_slot[id]] == id) slot_owner[inst_slot[id]] = -1;
    if (inst_slot[id] >= 0) begin
      if (order_record) order_slots.push_back(inst_slot[id]);
      group_grant[inst_slot[id] / 16] = inst_slot[id] % 16;
    end
    live_count--;
    launches++;
    launches_since_reset++;
    last_launch_cycle = cycle;
    if (word[95:92] != 0) faulty_since_reset++;
    if (word[93:92] != 0) irq_model[2] = 1;
    if (word[95:94] != 0) irq_model[3] = 1;
  endfunction

  // First set bit after position last, wrapping round to last itself
  function automatic int next_after(int last, logic [15:0] request);
    for (int step = 1; step <= 16; step++) begin
      if (request[(last + step) % 16]) return (last + step) % 16;
    end
    return -1;
  endfunction

  // The launch pick is a round robin over groups of 16 slots, and inside
  // the winning group over its ready slots, each starting after its last
  // grant. Every slot of the burst was ready from its third pick on, so
  // from there each launch is the one that the two pointers give.
  function automatic void check_pick_order(int grants [16]);
    logic [15:0] groups;
    logic [15:0] members;
    int slot;
    int group;
    int wanted;
    for (int position = 0; position < order_slots.size(); position++) begin
      slot = order_slots[position];
      group = slot / 16;
      if (position >= 2) begin
        groups = '0;
        members = '0;
        for (int later = position; later < order_slots.size(); later++) begin
          groups[order_slots[later] / 16] = 1;
          if (order_slots[later] / 16 == group) members[order_slots[later] % 16] = 1;
        end
        wanted = next_after(order_slots[position - 1] / 16, groups);
        if (group != wanted) begin
          fail($sformatf("launch %0d of the burst from slot %0d of group %0d, expected group %0d after group %0d",
                         position, slot, group, wanted, order_slots[position - 1] / 16));
        end else if (grants[group] >= 0 && slot % 16 != next_after(grants[group], members)) begin
          fail($sformatf("launch %0d of the burst from slot %0d, expected slot %0d after the group's last grant %0d",
                         position, slot, 16 * group + next_after(grants[group], members), 16 * group + grants[group]));
        end
      end
      grants[group] = slot % 16;
    end
  endfunction

  // Vertex fetches of rows first to first + count - 1 park with every fill
  // held, each in the lowest free place of bank 0, and the walks of their
  // pages go out
  task automatic park_vertex_fetches(int first, int count, int pages);
    int walks_before;
    int place;
    hold_fills = 1;
    walks_before = walks_total;
    for (int row = first; row < first + count; row++) begin
      place = 0;
      while (place < 32 && place_row[place] >= 0) place++;
      if (place == 32) fail("bench: more parked fetches than places in bank 0");
      else place_row[place] = row;
    end
    send(first, count);
    wait_accepted(accepted + count, 2000);
    while (walks_total < walks_before + pages && cycle < watchdog_cycles) @(posedge drive);
    cycles(60);
  endtask

  // The fill of a vertex page is released, and the reads of its replays must
  // leave in round-robin order of their places from the one after the last
  // place served
  task automatic check_replay_order(logic [35:0] page);
    int     wanted [$];
    int     place;
    longint start;
    for (int step = 1; step <= 32; step++) begin
      place = (place_last + step) % 32;
      if (place_row[place] >= 0 && desc_mem[1 + place_row[place]][35:0] == page) wanted.push_back(place);
    end
    replay_rows.delete();
    replay_record = 1;
    u_walker.release_page(page);
    start = cycle;
    while (replay_rows.size() < wanted.size() && cycle < start + 2000) @(posedge drive);
    replay_record = 0;
    foreach (wanted[position]) begin
      if (position >= replay_rows.size()) begin
        fail($sformatf("%0d of %0d vertex reads after the fill of page %h", replay_rows.size(), wanted.size(), page));
        break;
      end
      if (replay_rows[position] != place_row[wanted[position]]) begin
        fail($sformatf("replay %0d after the fill of page %h reads row %0d, expected row %0d of place %0d after place %0d",
                       position, page, replay_rows[position], place_row[wanted[position]], wanted[position],
                       position == 0 ? place_last : wanted[position - 1]));
        break;
      end
    end
    foreach (wanted[position]) place_row[wanted[position]] = -1;
    if (wanted.size() > 0) place_last = wanted[wanted.size() - 1];
  endtask

  // The fill of an index page is released and its replays read from bank 1,
  // which moves the pointer past every place of bank 0
  task automatic release_index_page(logic [35:0] page, int count);
    int     reads_before;
    longint start;
    reads_before = index_requests_seen;
    u_walker.release_page(page);
    start = cycle;
    while (index_requests_seen < reads_before + count && cycle < start + 2000) @(posedge drive);
    if (index_requests_seen < reads_before + count) fail($sformatf("%0d of %0d index reads after the fill of page %h", index_requests_seen - reads_before, count, page));
    place_last = 31;
  endtask

  // Port trace for debugging, with +debug
  bit debug = 0;

  always @(posedge sample) begin
    if (debug) begin
      if (desc_valid && desc_ready) $display("%0d: descriptor row %0d", cycle, desc_row);
      if (l2_req_valid) $display("%0d: l2 request %h", cycle, l2_req_data);
      if (l2_req_credit) $display("%0d: l2 credit", cycle);
      if (l2_cpl_valid) $display("%0d: l2 completion %h error %b", cycle, l2_cpl_tag, l2_cpl_error);
      if (walk_req_valid && walk_req_ready) $display("%0d: walk %h", cycle, walk_req_data);
      if (walk_fill_valid && walk_fill_ready) $display("%0d: fill %h", cycle, walk_fill_data);
      if (walk_fill_valid && !walk_fill_ready) $display("%0d: fill waiting", cycle);
      if (desc_valid && !desc_ready) $display("%0d: descriptor waiting", cycle);
      if (launch_valid && launch_ready) $display("%0d: launch %h", cycle, launch_data);
      if (pw_valid && pw_ready) $display("%0d: payload write %0d", cycle, pw_addr);
      if (pr_req_valid && pr_req_ready) $display("%0d: payload read %0d", cycle, pr_req_addr);
      if (pr_rsp_valid && pr_rsp_ready) $display("%0d: payload response", cycle);
    end
  end

  always @(rst_n or hresetn) if (debug) $display("%0.3f ns cycle %0d: rst_n %b hresetn %b", $realtime, cycle, rst_n, hresetn);

  // Monitor: everything the block shows, just before each clock edge
  always @(posedge sample) begin
    up_count = core_sync2 ? up_count + 1 : 0;
    if (armed) begin
      if (!core_sync2) begin
        if (desc_ready || pw_ready || launch_valid || pr_req_ready || pr_rsp_valid || l2_req_valid || walk_req_valid || walk_fill_ready) begin
          fail($sformatf("core reset: desc_ready %b pw_ready %b launch_valid %b pr_req_ready %b pr_rsp_valid %b l2_req_valid %b walk_req_valid %b walk_fill_ready %b",
                         desc_ready, pw_ready, launch_valid, pr_req_ready, pr_rsp_valid, l2_req_valid, walk_req_valid, walk_fill_ready));
        end
      end
      if (l2_link_up != (up_count >= 6) || walk_link_up != (up_count >= 6)) begin
        fail($sformatf("link-up %b %b with the run level up for %0d cycles", l2_link_up, walk_link_up, up_count));
      end
      if (run_before && !core_sync2) lose_all();

      if (launch_held && core_sync2 && run_before && (!launch_valid || launch_data != launch_held_data)) begin
        fail($sformatf("launch word changed while stalled: valid %b word %h, was %h", launch_valid, launch_data, launch_held_data));
      end
      launch_held = launch_valid && !launch_ready;
      launch_held_data = launch_data;

      if (desc_handshake_before && desc_ready && core_sync2) fail("desc_ready high in the cycle after a descriptor handshake");
      desc_taken = desc_valid && desc_ready;
      desc_handshake_before = desc_taken;
      if (desc_taken) accept_descriptor(desc_row);
      if (l2_req_valid) check_request(l2_req_data);
      if (l2_cpl_valid) check_completion(l2_cpl_tag, l2_cpl_error);
      if (launch_valid && launch_ready) check_launch(launch_data);
    end
    if (core_sync2 && !run_before) run_rise_cycle = cycle;
    run_before = core_sync2;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run did not finish within %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // A stream offers the next row of its pool that is not in flight
  function automatic void stream_refill();
    int row;
    for (int step = 0; step < stream_rows.size(); step++) begin
      row = stream_rows[stream_next];
      stream_next = (stream_next + 1) % stream_rows.size();
      if (row_live[row] < 0 && !(desc_valid && desc_row == row)) begin
        desc_queue.push_back(row);
        stream_left--;
        return;
      end
    end
  endfunction

  // Descriptor source and launch sink
  always @(posedge drive) begin
    if (desc_valid && desc_taken) begin
      desc_valid = 0;
      desc_taken = 0;
    end
    if (stream_left > 0 && desc_queue.size() == 0) stream_refill();
    if (!desc_valid && desc_queue.size() > 0 && armed && int'(next_random() % 100) >= desc_gap_percent) begin
      desc_row = desc_queue.pop_front();
      desc_valid = 1;
      desc_data = desc_mem[1 + desc_row];
    end
    if (!desc_valid) desc_data = {next_random(), next_random(), next_random(), next_random()};
    if (launch_hold) launch_ready = 0;
    else if (launch_bursty) begin
      if (int'(next_random() % 100) < 30) launch_ready = !launch_ready;
    end else launch_ready = int'(next_random() % 100) < launch_percent;
  end

  // Test helpers

  task automatic cycles(int count);
    repeat (count) @(posedge drive);
  endtask

  // Just after the drive strobe, when the source and agents have acted
  task automatic after_drive();
    @(posedge drive);
    #0.01;
  endtask

  task automatic send(int first, int count);
    for (int position = first; position < first + count; position++) desc_queue.push_back(position % rows);
  endtask

  task automatic wait_launches(int count, int limit);
    longint start;
    start = cycle;
    while (launches < count) begin
      @(posedge drive);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d launches within %0d cycles (%0d in flight)", launches, count, limit, live_count));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int count, int limit);
    longint start;
    start = cycle;
    while (accepted < count) begin
      @(posedge drive);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d descriptors accepted within %0d cycles", accepted, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_link(int limit);
    longint start;
    start = cycle;
    while (!l2_link_up) begin
      @(posedge drive);
      if (cycle - start > limit) begin
        fail("link-up never rose");
        return;
      end
    end
  endtask

  // Waits until every meshlet has launched and every agent is idle
  task automatic drain(int limit);
    longint start;
    start = cycle;
    while (desc_queue.size() > 0 || desc_valid || live_count > 0 || l2_outstanding > 0 || walks_outstanding > 0
           || payload_pending > 0 || payload_queued > 0) begin
      @(posedge drive);
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d descriptors queued, %0d meshlets in flight, %0d reads, %0d walks, %0d payload responses outstanding",
                       desc_queue.size() + int'(desc_valid), live_count, l2_outstanding, walks_outstanding, payload_pending));
        for (int id = 0; id < accepted; id++) begin
          if (inst_live[id]) begin
            $display("  in flight: row %0d requested %b%b completed %b%b slot %0d", inst_row[id],
                     inst_requested[id][1], inst_requested[id][0], inst_completed[id][1], inst_completed[id][0], inst_slot[id]);
          end
        end
        return;
      end
    end
    cycles(20);
  endtask

  // Register access

  // Register transfers share one caller of the manager, which keeps the build small
  bit          ahb_request = 0;
  bit          ahb_write;
  logic [11:0] ahb_address;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_data;
  logic [31:0] ahb_read_data;
  bit          ahb_error;
  int          ahb_waits;
  bit          ahb_first_cycle;

  initial forever begin
    wait (ahb_request == 1);
    u_ahb.transfer(ahb_write, ahb_address, ahb_size, ahb_data, NONSEQ);
    if (!u_ahb.last.done) fail($sformatf("AHB transfer to %h cut by a fabric reset", ahb_address));
    ahb_read_data = u_ahb.last.read_data;
    ahb_error = u_ahb.last.error;
    ahb_waits = u_ahb.last.waits;
    ahb_first_cycle = u_ahb.last.first_cycle;
    ahb_request = 0;
  end

  task automatic ahb(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output int waits);
    wait (ahb_request == 0);
    ahb_write = write;
    ahb_address = address;
    ahb_size = size;
    ahb_data = data;
    ahb_request = 1;
    wait (ahb_request == 0);
    read_data = ahb_read_data;
    error = ahb_error;
    waits = ahb_waits;
  endtask

  // Both transfers of a pipelined pair completed with OKAY
  function automatic bit pair_clean();
    return u_ahb.pair_first.done && u_ahb.pair_second.done && !u_ahb.pair_first.error && !u_ahb.pair_second.error;
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    ahb(0, address, 3'd2, '0, value, error, waits);
    if (error) fail($sformatf("read of register %h got an ERROR response", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb(1, address, 3'd2, value, unused, error, waits);
    if (error) fail($sformatf("write of register %h got an ERROR response", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] care, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & care) != (wanted & care)) fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, wanted, care));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string name);
    logic [31:0] value;
    bit error;
    int waits;
    ahb(write, address, size, 32'hFFFF_FFFF, value, error, waits);
    if (!error) fail($sformatf("%s: OKAY response, expected ERROR", name));
    else if (waits != 1) fail($sformatf("%s: ERROR response with %0d wait cycles, expected one", name, waits));
  endtask

  task automatic poll_clear(input logic [11:0] address, input logic [31:0] bit_mask, input int limit, input string name);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(address, value);
      if ((value & bit_mask) == 0) return;
      if (cycle - start > limit) begin
        fail($sformatf("%s still set after %0d cycles", name, limit));
        return;
      end
    end
  endtask

  task automatic irq_clear(input logic [3:0] bits);
    reg_write(IRQ_STATUS, 32'(bits));
    irq_model &= ~bits;
  endtask

  // The walker answers from a new page table version; meshlets in flight
  // may use either mapping until the invalidation that follows completes
  function automatic void remap(int version);
    int variant;
    variant = variant_of(version, 0);
    page_version = version;
    for (int id = 0; id < accepted; id++) begin
      if (inst_live[id]) inst_mask[id] |= 1 << variant;
    end
    accept_mask |= 1 << variant;
  endfunction

  // Once an invalidation has completed, no read with a translation from
  // before it may be outstanding or sent
  function automatic void retire_variant(int variant);
    for (int tag = 0; tag < 512; tag++) begin
      if (tag_inst[tag] >= 0 && tag_mask[tag] == (1 << variant)) begin
        fail($sformatf("read with tag %h from before the invalidation still outstanding when it completed", tag));
      end
    end
    for (int id = 0; id < accepted; id++) begin
      if (inst_live[id]) inst_mask[id] &= ~(1 << variant);
    end
  endfunction

  // Counters and IRQ_STATUS against the bench's own counts
  task automatic check_counters(input bit misses_cover_walks);
    logic [31:0] value;
    logic [31:0] walks_counted;
    reg_expect(LAUNCH_COUNT, 32'(launches_since_reset), '1, "LAUNCH_COUNT");
    reg_expect(FAULT_COUNT, 32'(faulty_since_reset), '1, "FAULT_COUNT");
    walks_counted = 32'(walks_total - walks_at_reset);
    reg_expect(WALK_COUNT, walks_counted, '1, "WALK_COUNT");
    if (misses_cover_walks) begin
      reg_read(MISS_COUNT, value);
      if (value < walks_counted) fail($sformatf("MISS_COUNT %0d below WALK_COUNT %0d", value, walks_counted));
    end
    reg_expect(IRQ_STATUS, 32'(irq_model), '1, "IRQ_STATUS");
    reg_expect(STATUS, 32'h8, 32'hF, "STATUS when idle");
  endtask

  // Resets

  task automatic power_up();
    if (power_order == "core_first") begin
      power_up_core_first();
      return;
    end
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #0.3 hresetn = 1;
    repeat (3) @(posedge clk);
    #0.41 rst_n = 1;
    wait_link(100);

    // The fabric side learns of the core run level through a synchronizer
    repeat (4) @(posedge hclk);
  endtask

  // The core reset is released just after its minimum of four clk cycles,
  // and hclk starts only later, so the hclk half of the register block still
  // holds its power-up values while the clk half leaves reset. The fabric
  // reset is then held for 16 hclk cycles.
  task automatic power_up_core_first();
    logic [31:0] value;
    bit error;
    int waits;
    int tries;
    repeat (5) @(posedge clk);
    #0.41 rst_n = 1;
    repeat (12) @(posedge clk);
    hclk_start = 1;
    repeat (16) @(posedge hclk);
    #0.3 hresetn = 1;

    // First cycle after the fabric reset
    ahb(0, ID, 3'd2, '0, value, error, waits);
    if (error || value != BLOCK_ID || waits != 0 || !ahb_first_cycle) begin
      fail($sformatf("ID after power-up: error %b value %h waits %0d, started in the first cycle %b", error, value, waits, ahb_first_cycle));
    end
    tries = 0;
    forever begin
      ahb(0, CONTEXT, 3'd2, '0, value, error, waits);
      if (!error) break;
      tries++;
      if (tries > 8) begin
        fail("core registers still give ERROR long after power-up");
        break;
      end
    end
    if (!error && value != 32'h0) fail($sformatf("CONTEXT reads %h after power-up", value));

    // Reset values, and a write that must take effect once
    reg_expect(STATUS, 32'h0, 32'h6, "STATUS after power-up");
    reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after power-up");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after power-up");
    reg_expect(LAUNCH_COUNT, 32'h0, '1, "LAUNCH_COUNT after power-up");
    reg_write(IRQ_ENABLE, 32'h6);
    reg_expect(IRQ_ENABLE, 32'h6, '1, "IRQ_ENABLE written after power-up");
    reg_write(IRQ_ENABLE, 32'h0);
    wait_link(400);
    repeat (4) @(posedge hclk);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #0.37 rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #0.29 rst_n = 1;
  endtask

  // Core reset as the AHB sees it, and the first access after it
  task automatic ahb_during_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    #16;
    expect_error(0, LAUNCH_COUNT, 3'd2, "LAUNCH_COUNT during a core reset");
    expect_error(1, CONTEXT, 3'd2, "CONTEXT write during a core reset");
    expect_error(0, STATUS, 3'd2, "STATUS during a core reset");
    ahb(0, ID, 3'd2, '0, value, error, waits);
    if (error || value != BLOCK_ID || waits != 0) fail($sformatf("ID during a core reset: error %b value %h waits %0d", error, value, waits));
  endtask

  task automatic ahb_after_core_reset();
    logic [31:0] value;
    bit error;
    int waits;
    int tries;
    wait (core_sync2 == 1);
    tries = 0;
    forever begin
      ahb(0, STATUS, 3'd2, '0, value, error, waits);
      if (!error) begin
        if (value[0] != 1) fail($sformatf("STATUS %h right after a core reset shows no sweep", value));
        break;
      end
      tries++;
      if (tries > 8) begin
        fail("core registers still give ERROR long after the core reset ended");
        break;
      end
    end
  endtask

  // Runs

  task automatic run_workload();
    longint window_start;
    longint window_end;
    real    start_ns;
    real    end_ns;
    real    idle_ns;
    real    rate;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int     requests_before;
    int     window = 8192;
    int     warm = 1024;
    watchdog_cycles = 40000;
    write_percent = 25;
    read_percent = 25;
    send(0, warm + window + 512);
    power_up();

    wait_launches(warm, 8000);
    window_start = cycle;
    start_ns = $realtime;
    reg_read(MISS_COUNT, misses_before);
    wait_launches(warm + window, 3 * window);
    window_end = cycle;
    end_ns = $realtime;
    reg_read(MISS_COUNT, misses_after);
    if (misses_after != misses_before) fail($sformatf("%0d misses while every translation should hit", misses_after - misses_before));
    rate = real'(window) * 1000.0 / real'(window_end - window_start);
    $display("FIGURE meshlets_per_kcycle %0.1f", rate);
    $display("FIGURE load_from_ns %0.1f", start_ns);
    $display("FIGURE load_to_ns %0.1f", end_ns);
    if (window_end - window_start > 2 * window + 4) begin
      fail($sformatf("%0d launches took %0d cycles, more than one every two cycles", window, window_end - window_start));
    end

    write_percent = 0;
    read_percent = 0;
    drain(4000);
    check_counters(1);
    cycles(200);
    requests_before = l2_requests;
    idle_ns = $realtime;
    cycles(4000);
    $display("FIGURE idle_from_ns %0.1f", idle_ns);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    if (l2_requests != requests_before) fail("L2 requests while idle");
  endtask

  task automatic run_latency();
    longint window_start;
    longint window_end;
    int     first_launch;
    int     latency;
    int     worst = 0;
    int     count_before;
    int     gap;
    longint handshake;
    int     grants_before [16];
    int     first;
    int     id;
    int     lowest;
    int     ready_count;
    longint start;
    bit     slot_used [256];
    watchdog_cycles = 45000;
    l2_latency_min = 150;
    l2_latency_max = 150;
    first_credit_delay = 100;
    walk_latency_min = 30;
    walk_latency_max = 30;
    power_up();

    // Credits arrive while the block is idle
    cycles(200);
    send(0, 2);
    wait_launches(2, 2000);
    drain(2000);
    for (int row = 2; row < 32; row++) begin
      case (row % 4)
        0: gap = 0;
        1: gap = 7;
        2: gap = 40;
        default: gap = 300;
      endcase
      cycles(gap);
      count_before = requests_seen;
      send(row, 1);
      wait_accepted(row + 1, 200);
      handshake = last_accept_cycle;
      while (requests_seen == count_before && cycle - handshake < 100) @(posedge drive);
      latency = int'(last_request_cycle - handshake);
      if (requests_seen == count_before) fail($sformatf("no L2 request for row %0d", row));
      else if (latency > 8) fail($sformatf("first L2 request of row %0d in the cycle after edge %0d of its handshake", row, latency - 1));
      if (latency > worst) worst = latency;
      drain(2000);
    end
    $display("FIGURE hit_latency_edges %0d", worst - 1);
    check_counters(1);

    // Full rate with the L2 latency just below the bound of 2 x 118 - 20
    l2_latency_min = 210;
    l2_latency_max = 210;
    first_launch = launches + 512;
    send(32, 2560 + 512);
    wait_launches(first_launch, 4000);
    window_start = cycle;
    wait_launches(first_launch + 2048, 3 * 2048);
    window_end = cycle;
    $display("FIGURE long_latency_meshlets_per_kcycle %0.1f", 2048.0 * 1000.0 / real'(window_end - window_start));
    if (window_end - window_start > 2 * 2048 + 4) begin
      fail($sformatf("2048 launches took %0d cycles at an L2 latency of 210", window_end - window_start));
    end
    drain(4000);
    check_counters(1);

    // Every slot in use. Descriptors come one at a time while the mesh stage
    // holds the launch port and the L2 holds its completions, so no slot is
    // freed. Once the free-slot search has settled, each offer is the lowest
    // free slot, and the descriptor after the last slot gets none.
    l2_latency_min = 3000;
    l2_latency_max = 3000;
    grants_before = group_grant;
    launch_hold = 1;
    first = accepted;
    for (int slot = 0; slot < slots; slot++) slot_used[slot] = 0;
    for (int position = 0; position <= slots; position++) begin
      send(3104 + position, 1);
      wait_accepted(first + position + 1, 400);
      id = first + position;
      start = cycle;
      while (inst_slot[id] < 0 && cycle - start < 300) @(posedge drive);
      if (position == slots) begin
        if (inst_slot[id] >= 0) fail($sformatf("descriptor %0d of the fill got slot %0d with %0d slots in use", position, inst_slot[id], slots));
        break;
      end
      if (inst_slot[id] < 0 || inst_slot[id] >= slots) begin
        fail($sformatf("descriptor %0d of the fill got no slot (%0d) with %0d slots in use", position, inst_slot[id], position));
        break;
      end
      lowest = -1;
      for (int slot = slots - 1; slot >= 0; slot--) begin
        if (!slot_used[slot]) lowest = slot;
      end
      if (position > 0 && inst_slot[id] != lowest) fail($sformatf("descriptor %0d of the fill got slot %0d, expected the lowest free slot %0d", position, inst_slot[id], lowest));
      if (slot_used[inst_slot[id]]) fail($sformatf("slot %0d offered twice in the fill", inst_slot[id]));
      slot_used[inst_slot[id]] = 1;
      cycles(4);
    end

    // Then the launch pick over all of them
    l2_latency_min = 60;
    l2_latency_max = 60;
    start = cycle;
    while (cycle < start + 6000) begin
      ready_count = 0;
      for (int index = first; index < accepted; index++) begin
        if (inst_live[index] && inst_requested[index][0] && inst_requested[index][1] && resolved(index)) ready_count++;
      end
      if (ready_count == live_count) break;
      @(posedge drive);
    end
    if (ready_count != slots + 1 || live_count != slots + 1) fail($sformatf("%0d of %0d held meshlets have both blocks read", ready_count, live_count));
    cycles(20);
    order_slots.delete();
    order_record = 1;
    launch_hold = 0;
    drain(4000);
    order_record = 0;
    if (order_slots.size() != slots + 1) fail($sformatf("%0d launches in the burst of %0d", order_slots.size(), slots + 1));
    check_pick_order(grants_before);
    check_counters(1);
  endtask

  task automatic run_merge();
    int  conflict_rows [$];
    int  count_before;
    int  previous_kind;
    watchdog_cycles = 60000;
    l2_latency_min = 10;
    l2_latency_max = 100;
    l2_in_order = 0;
    credit_delay_min = 3;
    credit_delay_max = 8;
    walk_latency_min = 20;
    walk_latency_max = 300;
    walk_in_order = 0;
    walk_ready_percent = 70;
    walk_stall_max = 6;
    launch_percent = 90;
    desc_gap_percent = 20;
    power_up();

    send(0, rows);
    drain(50000);
    if (walk_wait_longest < 3) fail($sformatf("walk requests waited at most %0d cycles for walk_req_ready", walk_wait_longest));
    for (int line = 1; line <= page_lines; line++) begin
      if (u_walker.walks_of(page_mem[line][73:38]) != 1) begin
        fail($sformatf("page %h walked %0d times", page_mem[line][73:38], u_walker.walks_of(page_mem[line][73:38])));
      end
    end

    // Bank conflicts. Both pages of each row below lie in one bank and are
    // cached by now, so the two fetches of the meshlet want that bank in the
    // same cycle and the first L2 request shows which one went first. The
    // two kinds take turns from one conflict to the next.
    for (int row = 0; row < rows && conflict_rows.size() < 24; row++) begin
      if (desc_mem[1 + row][0] == desc_mem[1 + row][46]) conflict_rows.push_back(row);
    end
    previous_kind = -1;
    foreach (conflict_rows[position]) begin
      count_before = requests_seen;
      kind_order.delete();
      kind_record = 1;
      send(conflict_rows[position], 1);
      wait_accepted(accepted + 1, 400);
      while (requests_seen < count_before + 2 && cycle - last_accept_cycle < 200) @(posedge drive);
      kind_record = 0;
      if (kind_order.size() != 2) fail($sformatf("row %0d sent %0d L2 requests", conflict_rows[position], kind_order.size()));
      else if (last_request_cycle - last_accept_cycle > 9) fail($sformatf("row %0d missed on pages that are cached", conflict_rows[position]));
      else begin
        if (kind_order[0] == previous_kind) fail($sformatf("block %0d of row %0d won the bank in two conflicts running", previous_kind, conflict_rows[position]));
        previous_kind = kind_order[0];
      end
      drain(2000);
    end
    check_counters(1);
  endtask

  task automatic run_faults();
    logic [35:0] page;
    longint fault_fill;
    int     first;
    int     fills_before;
    int     faulted;
    int     late;
    int     missed;
    watchdog_cycles = 40000;
    l2_latency_min = 10;
    l2_latency_max = 60;
    l2_in_order = 0;
    walk_latency_min = 10;
    walk_latency_max = 80;
    walk_in_order = 0;
    walk_ready_percent = 80;
    walk_stall_max = 6;
    launch_percent = 80;
    desc_gap_percent = 10;
    power_up();

    send(0, 400);
    drain(20000);

    // Completion of one block against the walk fault of the other
    l2_latency_min = 30;
    l2_latency_max = 30;
    l2_in_order = 1;
    walk_in_order = 1;
    walk_ready_percent = 100;
    launch_percent = 100;
    desc_gap_percent = 0;
    for (int offset = 0; offset < 48; offset++) begin
      walk_latency_min = 18 + offset % 24;
      walk_latency_max = walk_latency_min;
      send(400 + offset, 1);
      wait_launches(launches + 1, 1000);
      drain(1000);
    end
    send(448, 16);
    drain(4000);
    check_counters(1);

    // Interrupt from the launch status bits
    reg_write(IRQ_ENABLE, 32'h4);
    cycles(20);
    if (!irq) fail("irq low with IRQ_STATUS bit 2 enabled");
    irq_clear(4'h4);
    cycles(20);
    if (irq) fail("irq high after IRQ_STATUS bit 2 was cleared");
    reg_write(IRQ_ENABLE, 32'h8);
    cycles(20);
    if (!irq) fail("irq low with IRQ_STATUS bit 3 enabled");
    irq_clear(4'h8);
    reg_expect(IRQ_STATUS, 32'h0, 32'hC, "IRQ_STATUS after clearing");
    cycles(20);
    if (irq) fail("irq high after IRQ_STATUS bit 3 was cleared");

    // A page that faults on its first walk and is mapped from then on, under
    // index fetches at the full rate. The meshlets that joined the walk take
    // its fault, and a miss compared from the cycle after the fault fill on
    // walks again, so every meshlet accepted after the fill reads the frame.
    // A meshlet accepted within ten cycles before the fill may go either way.
    page = desc_mem[1 + 468][81:46];
    l2_latency_min = 30;
    l2_latency_max = 30;
    walk_latency_min = 40;
    walk_latency_max = 40;
    send(464, 4);
    drain(2000);
    accept_mask = (1 << variant_of(0, 0)) | (1 << variant_of(1, 0));
    first = accepted;
    fills_before = fills_total;
    send(468, 300);
    while (u_walker.walks_of(page) == 0 && cycle < watchdog_cycles) @(posedge drive);
    page_version = 1;
    while (fills_total == fills_before && cycle < watchdog_cycles) @(posedge drive);
    fault_fill = last_fill_cycle;
    drain(4000);
    page_version = 0;
    accept_mask = 1 << variant_of(0, 0);
    faulted = 0;
    late = -1;
    missed = -1;
    for (int id = first; id < accepted; id++) begin
      if (inst_status[id][1]) begin
        faulted++;
        if (inst_accept_cycle[id] > fault_fill && late < 0) late = id;
      end else if (inst_accept_cycle[id] + 10 <= fault_fill && missed < 0) begin
        missed = id;
      end
    end
    if (late >= 0) begin
      fail($sformatf("row %0d, accepted %0d cycles after the fault fill of page %h, launched with that fault (%0d of %0d meshlets faulted)",
                     inst_row[late], inst_accept_cycle[late] - fault_fill, page, faulted, accepted - first));
    end
    if (missed >= 0) begin
      fail($sformatf("row %0d, accepted %0d cycles before the fault fill of page %h, launched without the fault",
                     inst_row[missed], fault_fill - inst_accept_cycle[missed], page));
    end
    if (u_walker.walks_of(page) != 2) fail($sformatf("page %h walked %0d times, expected once with a fault and once mapped", page, u_walker.walks_of(page)));
    if (faulted == 0) fail($sformatf("no meshlet took the fault of page %h", page));
    check_counters(1);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 40000;
    l2_latency_min = 5;
    l2_latency_max = 200;
    l2_in_order = 0;
    credit_delay_min = 3;
    credit_delay_max = 30;
    walk_latency_min = 5;
    walk_latency_max = 150;
    walk_in_order = 0;
    walk_ready_percent = 60;
    walk_stall_max = 8;
    launch_bursty = 1;
    desc_gap_percent = 30;
    write_percent = 30;
    read_percent = 30;
    rsp_ready_percent = 50;
    payload_mask = 10'h03F;
    power_up();

    // Bursts with idle gaps, in which completions and credits still arrive
    for (int burst = 0; burst < 4; burst++) begin
      send(burst * 200, 200);
      while (desc_queue.size() > 0 || desc_valid) @(posedge drive);
      cycles(600);
    end
    write_percent = 0;
    read_percent = 0;
    drain(20000);
    check_counters(1);
  endtask

  // Blocks of the case on one page, counted over every row
  function automatic int page_uses(logic [35:0] page);
    int uses;
    uses = 0;
    for (int row = 0; row < rows; row++) begin
      if (desc_mem[1 + row][35:0] == page) uses++;
      if (desc_mem[1 + row][81:46] == page) uses++;
    end
    return uses;
  endfunction

  // The page of a bank that most blocks use, among those that fault or
  // among those that read cleanly in the page table in force
  function automatic logic [35:0] busiest_page(int bank, bit faulting);
    logic [35:0] page;
    logic [35:0] best;
    int          best_uses;
    int          uses;
    best = '0;
    best_uses = -1;
    for (int line = 1; line <= page_lines; line++) begin
      page = page_mem[line][73:38];
      if (page_mem[line][85:82] == 4'(page_version) && page_mem[line][81:74] == 8'h00 && page[0] == bank[0]
          && page_mem[line][36] == faulting && !page_mem[line][37]) begin
        uses = page_uses(page);
        if (uses > best_uses) begin
          best = page;
          best_uses = uses;
        end
      end
    end
    return best;
  endfunction

  // Rows with a block on page and none on avoided, taken in order until
  // they hold blocks blocks on page
  function automatic void rows_on_page(logic [35:0] page, logic [35:0] avoided, int blocks, ref int chosen [$]);
    logic [35:0] vertex_page;
    logic [35:0] index_page;
    int          count;
    chosen.delete();
    count = 0;
    for (int row = 0; row < rows && count < blocks; row++) begin
      vertex_page = desc_mem[1 + row][35:0];
      index_page = desc_mem[1 + row][81:46];
      if ((vertex_page == page || index_page == page) && vertex_page != avoided && index_page != avoided) begin
        chosen.push_back(row);
        count += int'(vertex_page == page) + int'(index_page == page);
      end
    end
  endfunction

  // Waits until quiet cycles pass with no walk, L2 request or completion
  // and only the held walk outstanding
  task automatic settle(int quiet, int limit);
    longint start;
    longint last_change;
    int     walks_before;
    int     requests_before;
    int     completions_before;
    start = cycle;
    last_change = cycle;
    walks_before = walks_total;
    requests_before = requests_seen;
    completions_before = completions_seen;
    while (cycle - last_change < quiet || walks_outstanding != 1 || l2_outstanding > 0) begin
      @(posedge drive);
      if (walks_total != walks_before || requests_seen != requests_before || completions_seen != completions_before) begin
        last_change = cycle;
        walks_before = walks_total;
        requests_before = requests_seen;
        completions_before = completions_seen;
      end
      if (cycle - start > limit) begin
        fail($sformatf("no quiet time with one walk held: %0d walks and %0d reads outstanding after %0d cycles", walks_outstanding, l2_outstanding, limit));
        return;
      end
    end
  endtask

  // Core reset while the walk faults of one page of bank 0 retire, then
  // more misses in bank 0 than it has parking places. We hold the faulting
  // page's fill until 24 of its blocks have parked, and assert the reset
  // fill_to_reset cycles after the fill is taken, when the first meshlets
  // have launched and the rest are still retiring. After the reset a clean
  // page of bank 0 is held while 44 of its blocks miss, offered from
  // after_sweep cycles after the cache sweep, so every place is used and
  // the last lookups must wait for the fill.
  task automatic reset_while_faults_retire(int fill_to_reset, int after_sweep);
    logic [35:0] faulting;
    logic [35:0] held;
    int          fault_rows [$];
    int          held_rows [$];
    int          first;
    int          fills_before;
    int          launches_before;
    int          lost_before;
    int          waiting;
    longint      start;
    faulting = busiest_page(0, 1);
    held = busiest_page(0, 0);
    rows_on_page(faulting, held, 24, fault_rows);
    rows_on_page(held, faulting, 44, held_rows);
    if (fault_rows.size() == 0 || held_rows.size() == 0) begin
      fail("bench: the case lacks a faulting or a clean page in bank 0");
      return;
    end

    // Faulted fetches parked behind one held walk
    u_walker.hold_page(faulting);
    first = accepted;
    foreach (fault_rows[position]) desc_queue.push_back(fault_rows[position]);
    wait_accepted(first + fault_rows.size(), 2000);
    settle(100, 4000);
    if (u_walker.walks_of(faulting) == 0) fail($sformatf("page %h never walked", faulting));

    // Core reset while they retire
    launches_before = launches;
    fills_before = fills_total;
    u_walker.free_page();
    start = cycle;
    while (fills_total == fills_before && cycle < start + 1000) @(posedge drive);
    if (fills_total == fills_before) begin
      fail($sformatf("no fill of page %h", faulting));
      return;
    end
    cycles(fill_to_reset);
    lost_before = lost_count;
    core_reset_assert();
    u_walker.hold_page(held);
    cycles(10);
    if (launches == launches_before || lost_count == lost_before) begin
      fail($sformatf("core reset outside the fault retirement of page %h: %0d meshlets launched before it and %0d after",
                     faulting, launches - launches_before, lost_count - lost_before));
    end
    core_reset_release();

    // Every parking place of bank 0 in use
    ahb_after_core_reset();
    while (cycle < run_rise_cycle + 256 + after_sweep) @(posedge drive);
    first = accepted;
    foreach (held_rows[position]) desc_queue.push_back(held_rows[position]);
    wait_accepted(first + held_rows.size(), 4000);
    settle(200, 4000);
    waiting = 0;
    for (int id = 0; id < accepted; id++) begin
      if (inst_live[id]) begin
        waiting += int'(desc_mem[1 + inst_row[id]][35:0] == held) + int'(desc_mem[1 + inst_row[id]][81:46] == held);
      end
    end
    if (waiting <= 32) fail($sformatf("only %0d blocks wait on page %h, too few to use every place of bank 0", waiting, held));

    // Every meshlet launches after the fill
    u_walker.free_page();
    start = cycle;
    while (live_count > 0 && cycle < start + 2000) @(posedge drive);
    if (live_count > 0) begin
      fail($sformatf("%0d meshlets never launched after the fill of page %h, on which %0d blocks of bank 0 waited",
                     live_count, held, waiting));
      for (int id = 0; id < accepted; id++) begin
        if (inst_live[id]) begin
          $display("  in flight: row %0d requested %b%b completed %b%b slot %0d", inst_row[id],
                   inst_requested[id][1], inst_requested[id][0], inst_completed[id][1], inst_completed[id][0], inst_slot[id]);
        end
      end
    end
    drain(2000);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    longint start;
    watchdog_cycles = 40000;
    l2_latency_min = 20;
    l2_latency_max = 300;
    l2_in_order = 0;
    credit_delay_min = 3;
    credit_delay_max = 10;
    walk_latency_min = 50;
    walk_latency_max = 400;
    walk_in_order = 0;
    walk_ready_percent = 80;
    walk_stall_max = 6;
    launch_percent = 80;
    desc_gap_percent = 20;
    write_percent = 30;
    read_percent = 30;
    rsp_ready_percent = 70;
    payload_mask = 10'h07F;
    power_up();
    reg_write(IRQ_ENABLE, 32'hF);

    for (int round = 0; round < 2; round++) begin
      send(round * 300, 300);
      wait_accepted(round * 300 + 120, 5000);
      while ((walks_outstanding < 2 || l2_outstanding < 4) && cycle < watchdog_cycles) @(posedge drive);

      // A walk request waits for walk_req_ready when the run level falls
      walk_ready_percent = 0;
      start = cycle;
      while (!walk_req_valid && cycle < start + 2000) after_drive();
      if (!walk_req_valid) fail("no walk request waiting before the core reset");

      // Reset in mid-traffic, the second time during an AHB read
      read_done = 1;
      if (round == 1) begin
        read_done = 0;
        fork
          begin
            logic [31:0] value;
            bit error;
            int waits;
            ahb(0, MISS_COUNT, 3'd2, '0, value, error, waits);
            read_done = 1;
          end
        join_none
        @(posedge hdrive);
        @(posedge hdrive);
      end
      core_reset_assert();
      page_version = 1 - round;
      accept_mask = 1 << variant_of(page_version, 0);
      wait (read_done == 1);
      ahb_during_core_reset();
      cycles(10);
      core_reset_release();
      walk_ready_percent = 80;

      // Traffic in the first cycle after the reset
      u_payload.push_write(10'd5, {4{next_random()}}, cycle);
      u_payload.push_read(10'd5, cycle);
      ahb_after_core_reset();

      // An invalidation written during the sweep after the reset
      if (round == 1) begin
        reg_write(INVALIDATE, 32'h1);
        forever begin
          reg_read(INVALIDATE, value);
          if (!value[0]) break;
          if (cycle > run_rise_cycle + 5000) begin
            fail("invalidation written during the reset sweep never completes");
            break;
          end
        end
        if (cycle < run_rise_cycle + 256) fail("invalidation written during the reset sweep completed before the sweep ended");
        irq_model[0] = 1;
        reg_expect(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after an invalidation during the reset sweep");
        irq_clear(4'h1);
      end
      reg_expect(CONTEXT, 32'h0, '1, "CONTEXT after a core reset");
      reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a core reset");
      while (desc_queue.size() > 0 || desc_valid) @(posedge drive);
    end
    send(600, 300);
    write_percent = 0;
    read_percent = 0;
    drain(30000);
    if (lost_count == 0) fail("no meshlet was in flight at either core reset");
    check_counters(1);

    // Core resets while walk faults retire. A faulted fetch retires every
    // second cycle, so each case runs with the reset at two adjacent
    // cycles. A place count that goes wrong between the reset and the first
    // miss after it wraps at 64, so the misses start 16 and 48 cycles after
    // the sweep, which covers both halves of that range.
    l2_latency_min = 20;
    l2_latency_max = 60;
    walk_latency_min = 20;
    walk_latency_max = 60;
    walk_ready_percent = 100;
    launch_percent = 100;
    desc_gap_percent = 0;
    reset_while_faults_retire(20, 16);
    reset_while_faults_retire(21, 16);
    reset_while_faults_retire(20, 48);
    reset_while_faults_retire(21, 48);
    check_counters(1);
  endtask

  // A time after the hdrive strobe of an hclk edge and before the next
  // hsample strobe, at which hresetn changes
  function automatic real inside_hclk_cycle();
    return 0.15 + 0.01 * real'(pick(0, 215));
  endfunction

  // A read of LAUNCH_COUNT and, back to back, a write of written to address,
  // with a fabric reset anywhere from the read's first data cycle to just
  // past the write. The first access after the reset is waiting when hresetn
  // rises: a read of ID (first_kind 0) or of address (1), or a write of 0xF
  // to IRQ_ENABLE (2). may_old and may_new give what address may hold.
  task automatic cut_write(input logic [11:0] address, input logic [31:0] written, input int first_kind,
                           output bit may_old, output bit may_new, output logic [31:0] first_value);
    int          taken_before;
    int          edges;
    bit          pair_done;
    bit          error;
    int          waits;
    string       name;
    name = $sformatf("first access after a fabric reset cut a write of %h to %h", written, address);
    pair_done = 0;
    taken_before = u_ahb.taken_count;
    u_ahb.set_reset_data(next_random() % 2 == 0);
    fork
      begin
        u_ahb.transfer_pair(0, LAUNCH_COUNT, '0, 1, address, written);
        pair_done = 1;
      end
    join_none

    // Cut point
    while (u_ahb.taken_count == taken_before) @(posedge hclk);
    repeat (pick(0, 16)) @(posedge hclk);
    #(inside_hclk_cycle()) hresetn = 0;
    wait (pair_done == 1);
    if (u_ahb.pair_first.done && u_ahb.pair_first.error) fail("read of LAUNCH_COUNT before a cut write got an ERROR response");
    if (u_ahb.pair_second.done && u_ahb.pair_second.error) fail($sformatf("write of %h to %h got an ERROR response", written, address));

    // A write whose address was never taken, or whose reset came before the
    // first edge of its data phase, is dropped
    may_new = u_ahb.pair_second.taken && (u_ahb.pair_second.done || u_ahb.pair_second.waits > 0);
    may_old = !u_ahb.pair_second.done;

    // Release, with the first access already waiting
    edges = pick(4, 8);
    fork
      begin
        repeat (edges) @(posedge hclk);
        #(inside_hclk_cycle()) hresetn = 1;
      end
    join_none
    case (first_kind)
      0: begin
        ahb(0, ID, 3'd2, '0, first_value, error, waits);
        if (error || first_value != BLOCK_ID || waits != 0) fail($sformatf("%s: ID read gives error %b data %h after %0d wait cycles", name, error, first_value, waits));
      end
      1: begin
        ahb(0, address, 3'd2, '0, first_value, error, waits);
        if (error) fail($sformatf("%s: read of %h got an ERROR response", name, address));
      end
      default: begin
        ahb(1, IRQ_ENABLE, 3'd2, 32'hF, first_value, error, waits);
        if (error) fail($sformatf("%s: write of IRQ_ENABLE got an ERROR response", name));
      end
    endcase
    if (!ahb_first_cycle) fail($sformatf("%s did not start in the first cycle after the reset", name));
  endtask

  task automatic run_fabric_reset();
    bit write_done;
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] written;
    logic [31:0] enables;
    logic [31:0] irq_status;
    logic [7:0]  context_id;
    logic [7:0]  other_context;
    int launches_before;
    int kind;
    bit may_old;
    bit may_new;
    watchdog_cycles = 80000;
    l2_latency_min = 40;
    l2_latency_max = 40;
    walk_latency_min = 20;
    walk_latency_max = 20;
    write_percent = 20;
    read_percent = 20;
    power_up();

    reg_write(IRQ_ENABLE, 32'h5);
    reg_write(CONTEXT, 32'h33);
    context_a = 8'h33;
    context_b = 8'h33;
    accept_mask = 1 << variant_of(0, 8'h33);
    poll_clear(STATUS, 32'h4, 2000, "STATUS context change bit");
    reg_expect(CONTEXT, 32'h33, '1, "CONTEXT");
    reg_expect(IRQ_STATUS, 32'h2, 32'hF, "IRQ_STATUS after a context change");
    irq_clear(4'h3);
    send(0, 600);
    wait_accepted(100, 2000);

    // Fabric reset during a write to IRQ_ENABLE; the core keeps running
    write_done = 0;
    fork
      begin
        u_ahb.transfer(1, IRQ_ENABLE, 3'd2, 32'hA, NONSEQ);
        write_done = 1;
      end
    join_none
    @(posedge hsample);
    while (!u_ahb.data_phase) @(posedge hsample);
    #0.9 hresetn = 0;
    launches_before = launches;
    repeat (12) @(posedge hclk);
    if (launches == launches_before) fail("no launch while the fabric was in reset");
    if (!write_done) fail("the write cut by the fabric reset has not ended in reset");
    #0.7 hresetn = 1;
    reg_expect(CONTEXT, 32'h33, '1, "CONTEXT in the first cycle after a fabric reset");
    if (!ahb_first_cycle) fail("read of CONTEXT after a fabric reset did not start in the first cycle");
    reg_read(IRQ_ENABLE, value);
    if (value != 32'h5 && value != 32'hA) fail($sformatf("IRQ_ENABLE %h after a fabric reset cut its write", value));

    // Fabric reset after an odd number of writes
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(IRQ_ENABLE, 32'h3);
    @(posedge hclk);
    #0.55 hresetn = 0;
    repeat (6) @(posedge hclk);
    #1.3 hresetn = 1;
    reg_expect(IRQ_ENABLE, 32'h3, '1, "IRQ_ENABLE after a fabric reset");
    reg_expect(CONTEXT, 32'h33, '1, "CONTEXT after a fabric reset");
    reg_expect(STATUS, 32'h0, 32'h6, "STATUS after a fabric reset");
    drain(20000);
    check_counters(1);

    // CONTEXT writes cut at random points. The block is idle, so a write
    // that is performed changes the context at once, and two meshlets after
    // it walk with the context in force.
    context_id = 8'h33;
    for (int trial = 0; trial < 40; trial++) begin
      other_context = context_id == 8'h80 ? 8'h21 : 8'h80;
      cut_write(CONTEXT, 32'(other_context), trial % 2, may_old, may_new, first_value);
      poll_clear(STATUS, 32'h4, 4000, "STATUS context change bit after a cut CONTEXT write");
      reg_read(CONTEXT, value);
      reg_read(IRQ_STATUS, irq_status);
      if (!((may_old && value == 32'(context_id)) || (may_new && value == 32'(other_context)))) begin
        fail($sformatf("CONTEXT reads %h after a fabric reset cut its write of %h over %h, old value allowed %b, new %b (trial %0d)",
                       value, other_context, context_id, may_old, may_new, trial));
      end else if (irq_status[1] != (value != 32'(context_id))) begin
        fail($sformatf("IRQ_STATUS %h with CONTEXT %h after a cut write of %h over %h: a context change ran with data never written (trial %0d)",
                       irq_status, value, other_context, context_id, trial));
      end
      context_id = value[7:0];
      context_a = context_id;
      context_b = context_id;
      accept_mask = 1 << variant_of(0, context_id);
      irq_clear(4'h2);
      send(600 + 2 * trial, 2);
      drain(2000);
    end
    reg_write(CONTEXT, 32'h33);
    context_a = 8'h33;
    context_b = 8'h33;
    accept_mask = 1 << variant_of(0, 8'h33);
    poll_clear(STATUS, 32'h4, 4000, "STATUS context change bit");
    irq_clear(4'h2);

    // IRQ_ENABLE writes cut at random points while meshlets and payload
    // traffic go on. IRQ_STATUS bit 0 is set, so irq follows IRQ_ENABLE
    // bit 0 outside the reset.
    reg_write(INVALIDATE, 32'h1);
    poll_clear(INVALIDATE, 32'h1, 4000, "INVALIDATE");
    irq_model[0] = 1;
    enables = 32'h5;
    reg_write(IRQ_ENABLE, enables);
    for (int trial = 0; trial < 120; trial++) begin
      kind = trial % 3;
      send(5 * trial, 5);
      do written = 32'(pick(1, 15)); while (written == enables);
      cut_write(IRQ_ENABLE, written, kind, may_old, may_new, first_value);
      if (kind == 2) begin
        reg_read(IRQ_ENABLE, value);
        if (value != 32'hF) fail($sformatf("IRQ_ENABLE reads %h after a write of 0xF in the first cycle after a fabric reset (trial %0d)", value, trial));
      end else begin
        if (kind == 1) value = first_value;
        else reg_read(IRQ_ENABLE, value);
        if (!((may_old && value == enables) || (may_new && value == written))) begin
          fail($sformatf("IRQ_ENABLE reads %h after a fabric reset cut its write of %h over %h, old value allowed %b, new %b (trial %0d)",
                         value, written, enables, may_old, may_new, trial));
        end
      end
      enables = value;
    end
    write_percent = 0;
    read_percent = 0;
    drain(20000);
    irq_clear(4'h1);
    check_counters(1);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    int waits;
    int misses;
    int first_held;
    watchdog_cycles = 40000;
    walk_latency_min = 30;
    walk_latency_max = 30;
    power_up();

    // Sweep after reset, then the reset values
    reg_expect(STATUS, 32'h9, 32'hF, "STATUS during the sweep after reset");
    ahb(0, ID, 3'd2, '0, value, error, waits);
    if (error || value != BLOCK_ID || waits != 0) fail($sformatf("ID: error %b value %h waits %0d", error, value, waits));
    cycles(300);
    reg_expect(STATUS, 32'h8, '1, "STATUS");
    reg_expect(CONTEXT, 32'h0, '1, "CONTEXT");
    reg_expect(INVALIDATE, 32'h0, '1, "INVALIDATE");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    reg_expect(LAUNCH_COUNT, 32'h0, '1, "LAUNCH_COUNT");
    reg_expect(MISS_COUNT, 32'h0, '1, "MISS_COUNT");
    reg_expect(WALK_COUNT, 32'h0, '1, "WALK_COUNT");
    reg_expect(FAULT_COUNT, 32'h0, '1, "FAULT_COUNT");

    // Writable bits, read-only registers
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'hF, '1, "IRQ_ENABLE unused bits");
    reg_write(IRQ_ENABLE, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE");
    reg_write(ID, 32'h0);
    reg_expect(ID, BLOCK_ID, '1, "ID after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(LAUNCH_COUNT, 32'hFFFF_FFFF);
    reg_write(MISS_COUNT, 32'hFFFF_FFFF);
    reg_write(WALK_COUNT, 32'hFFFF_FFFF);
    reg_write(FAULT_COUNT, 32'hFFFF_FFFF);
    reg_write(INVALIDATE, 32'hFFFF_FFFE);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h8, '1, "STATUS after writes");
    reg_expect(LAUNCH_COUNT, 32'h0, '1, "LAUNCH_COUNT after a write");
    reg_expect(MISS_COUNT, 32'h0, '1, "MISS_COUNT after a write");
    reg_expect(WALK_COUNT, 32'h0, '1, "WALK_COUNT after a write");
    reg_expect(FAULT_COUNT, 32'h0, '1, "FAULT_COUNT after a write");
    reg_expect(INVALIDATE, 32'h0, '1, "INVALIDATE after writing bit 0 low");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");

    // ERROR responses, and no effect from them
    for (int size = 0; size < 8; size++) begin
      if (size != 2) expect_error(1, IRQ_ENABLE, 3'(size), $sformatf("write of size %0d", size));
      if (size != 2) expect_error(0, ID, 3'(size), $sformatf("read of ID with size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, IRQ_ENABLE + 12'(offset), 3'd2, $sformatf("unaligned write at %h", IRQ_ENABLE + 12'(offset)));
      expect_error(0, 12'(offset), 3'd2, $sformatf("unaligned read at %h", offset));
    end
    expect_error(0, 12'h028, 3'd2, "read of 0x028");
    expect_error(1, 12'h02C, 3'd2, "write of 0x02C");
    expect_error(0, 12'h100, 3'd2, "read of 0x100");
    expect_error(1, 12'h800, 3'd2, "write of 0x800");
    expect_error(0, 12'hFFC, 3'd2, "read of 0xFFC");
    expect_error(1, 12'h034, 3'd2, "write of 0x034");
    reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after ERROR transfers");

    // Cycles that start no transfer
    u_ahb.idle_request(IRQ_ENABLE, BUSY, 1, 3);
    u_ahb.idle_request(IRQ_ENABLE, NONSEQ, 0, 3);
    u_ahb.idle_request(IRQ_ENABLE, IDLE, 1, 3);
    reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after cycles with no transfer");

    // Address phase held by another subordinate, SEQ transfer, pipelined pairs
    u_ahb.set_stall(1);
    fork
      begin
        repeat (4) @(posedge hdrive);
        u_ahb.set_stall(0);
      end
    join_none
    u_ahb.transfer(1, IRQ_ENABLE, 3'd2, 32'h9, NONSEQ);
    if (!u_ahb.last.done || u_ahb.last.error) fail($sformatf("write after a held address phase: done %b error %b", u_ahb.last.done, u_ahb.last.error));
    reg_expect(IRQ_ENABLE, 32'h9, '1, "IRQ_ENABLE after a held address phase");
    u_ahb.transfer(1, IRQ_ENABLE, 3'd2, 32'h6, SEQ);
    if (!u_ahb.last.done || u_ahb.last.error) fail($sformatf("SEQ write: done %b error %b", u_ahb.last.done, u_ahb.last.error));
    reg_expect(IRQ_ENABLE, 32'h6, '1, "IRQ_ENABLE after a SEQ write");
    u_ahb.transfer_pair(1, IRQ_ENABLE, 32'h3, 0, IRQ_ENABLE, '0);
    if (!pair_clean() || u_ahb.pair_second.read_data != 32'h3) fail($sformatf("read after a pipelined write returns %h, both OKAY %b", u_ahb.pair_second.read_data, pair_clean()));
    u_ahb.transfer_pair(0, IRQ_ENABLE, '0, 1, IRQ_ENABLE, 32'hC);
    if (!pair_clean() || u_ahb.pair_first.read_data != 32'h3) fail($sformatf("read before a pipelined write returns %h, both OKAY %b", u_ahb.pair_first.read_data, pair_clean()));
    reg_expect(IRQ_ENABLE, 32'hC, '1, "IRQ_ENABLE after a pipelined write");
    u_ahb.transfer_pair(0, ID, '0, 0, CONTEXT, '0);
    if (!pair_clean() || u_ahb.pair_first.read_data != BLOCK_ID || u_ahb.pair_second.read_data != 32'h0) begin
      fail($sformatf("pipelined reads of ID and CONTEXT return %h %h, both OKAY %b", u_ahb.pair_first.read_data, u_ahb.pair_second.read_data, pair_clean()));
    end
    reg_write(IRQ_ENABLE, 32'h0);

    // Counters, one meshlet at a time
    send(0, 1);
    drain(2000);
    reg_expect(MISS_COUNT, 32'd2, '1, "MISS_COUNT after two fresh pages");
    reg_expect(WALK_COUNT, 32'd2, '1, "WALK_COUNT after two fresh pages");
    send(1, 1);
    drain(2000);
    reg_expect(MISS_COUNT, 32'd2, '1, "MISS_COUNT after hits");
    reg_expect(LAUNCH_COUNT, 32'd2, '1, "LAUNCH_COUNT");
    send(2, 1);
    drain(2000);
    reg_expect(FAULT_COUNT, 32'd1, '1, "FAULT_COUNT after a walk fault");
    reg_expect(IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after a walk fault");
    reg_write(IRQ_ENABLE, 32'h4);
    cycles(20);
    if (!irq) fail("irq low with a walk fault enabled");
    reg_write(IRQ_ENABLE, 32'h8);
    cycles(20);
    if (irq) fail("irq high with only read errors enabled");
    send(3, 1);
    drain(2000);
    reg_expect(IRQ_STATUS, 32'hC, '1, "IRQ_STATUS after a read error");
    cycles(20);
    if (!irq) fail("irq low with a read error enabled");
    irq_clear(4'h8);
    reg_expect(IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after clearing bit 3");
    cycles(20);
    if (irq) fail("irq high after its bit was cleared");
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after writing zero");
    send(4, 1);
    drain(2000);
    reg_expect(FAULT_COUNT, 32'd3, '1, "FAULT_COUNT");
    reg_read(MISS_COUNT, value);
    misses = int'(value);
    send(5, 1);
    drain(2000);
    reg_expect(MISS_COUNT, 32'(misses + 2), '1, "MISS_COUNT after one fresh page for both blocks");
    check_counters(1);

    // Invalidation from AHB
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(INVALIDATE, 32'h1);
    reg_expect(INVALIDATE, 32'h1, '1, "INVALIDATE while in progress");
    reg_expect(STATUS, 32'h2, 32'h6, "STATUS during an invalidation");
    poll_clear(INVALIDATE, 32'h1, 2000, "INVALIDATE");
    reg_expect(IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after an invalidation");
    irq_model[0] = 1;
    cycles(20);
    if (!irq) fail("irq low after an enabled invalidation finished");
    irq_clear(4'h1);
    reg_read(MISS_COUNT, value);
    misses = int'(value);
    send(6, 1);
    drain(2000);
    reg_expect(MISS_COUNT, 32'(misses + 2), '1, "MISS_COUNT after an invalidation");
    check_counters(1);

    // Context change with meshlets in flight
    launch_hold = 1;
    first_held = accepted;
    send(16, 8);
    wait_accepted(first_held + 8, 2000);
    cycles(40);
    reg_write(CONTEXT, 32'h2C);
    intake_frozen = 1;
    accept_mask = 1 << variant_of(0, 8'h2C);
    send(24, 8);
    reg_expect(CONTEXT, 32'h0, '1, "CONTEXT while meshlets of the old context are in flight");
    reg_expect(STATUS, 32'h4, 32'h6, "STATUS during a context change");
    cycles(100);
    launch_hold = 0;
    while (live_count > 0 && cycle < watchdog_cycles) @(posedge drive);
    intake_frozen = 0;
    no_accept_before = last_launch_cycle + 256;
    context_a = 8'h2C;
    context_b = 8'h2C;
    poll_clear(STATUS, 32'h4, 4000, "STATUS context change bit");
    reg_expect(CONTEXT, 32'h2C, '1, "CONTEXT after the change");
    reg_expect(IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after a context change");
    irq_model[1] = 1;
    irq_clear(4'h3);
    drain(4000);
    check_counters(0);

    // Core reset in the middle of a context change, then core registers
    // during the reset
    launch_hold = 1;
    first_held = accepted;
    send(24, 1);
    wait_accepted(first_held + 1, 2000);
    reg_write(CONTEXT, 32'h00);
    intake_frozen = 1;
    reg_expect(STATUS, 32'h4, 32'h4, "STATUS during a context change");
    core_reset_assert();
    ahb_during_core_reset();
    context_a = 8'h00;
    context_b = 8'h00;
    accept_mask = 1 << variant_of(0, 0);
    intake_frozen = 0;
    launch_hold = 0;
    core_reset_release();
    ahb_after_core_reset();
    cycles(300);
    reg_expect(LAUNCH_COUNT, 32'h0, '1, "LAUNCH_COUNT after a core reset");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a core reset");
    reg_expect(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a core reset");
    if (irq) fail("irq high after a core reset");
    send(7, 9);
    drain(4000);
    check_counters(1);
  endtask

  task automatic run_invalidate();
    int     first_held;
    int     held_count;
    int     fills_before;
    logic [31:0] value;
    watchdog_cycles = 80000;
    l2_latency_min = 20;
    l2_latency_max = 80;
    l2_in_order = 0;
    walk_latency_min = 200;
    walk_latency_max = 600;
    walk_in_order = 0;
    power_up();
    send(0, 100);
    drain(20000);

    // Reads that hit before the command, held in the block by credits
    l2_latency_min = 300;
    l2_latency_max = 300;
    hold_credits = 1;
    send(100, 24);
    cycles(200);
    remap(1);
    reg_write(INVALIDATE, 32'h1);
    accept_mask = 1 << variant_of(1, 0);
    fork
      begin
        cycles(600);
        hold_credits = 0;
      end
    join_none
    poll_clear(INVALIDATE, 32'h1, 20000, "INVALIDATE");
    if (hold_credits) fail("invalidation completed while its reads were held by credits");
    retire_variant(variant_of(0, 0));
    reg_expect(IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after an invalidation");
    irq_model[0] = 1;
    irq_clear(4'h1);
    drain(20000);

    // Invalidation with walks in flight
    l2_latency_min = 20;
    l2_latency_max = 80;
    send(130, 300);
    wait_accepted(accepted + 150, 10000);
    while (walks_outstanding < 4 && cycle < watchdog_cycles) @(posedge drive);
    remap(2);
    reg_write(INVALIDATE, 32'h1);
    accept_mask = 1 << variant_of(2, 0);
    reg_expect(INVALIDATE, 32'h1, '1, "INVALIDATE while in progress");
    reg_expect(STATUS, 32'h2, 32'h6, "STATUS during an invalidation");
    reg_write(CONTEXT, 32'h42);
    poll_clear(INVALIDATE, 32'h1, 20000, "INVALIDATE");
    retire_variant(variant_of(1, 0));
    reg_expect(IRQ_STATUS, 32'h1, 32'h3, "IRQ_STATUS after an invalidation");
    irq_model[0] = 1;
    irq_clear(4'h1);
    reg_expect(CONTEXT, 32'h0, '1, "CONTEXT written during an invalidation");
    send(430, 100);
    drain(30000);
    check_counters(0);

    // A page that faults is remapped while its faults retire
    walk_latency_min = 30;
    walk_latency_max = 30;
    hold_fills = 1;
    fills_before = fills_total;
    send(700, 50);
    wait_accepted(accepted + 50, 2000);
    cycles(100);
    hold_fills = 0;
    while (fills_total == fills_before && cycle < watchdog_cycles) @(posedge drive);
    remap(3);
    reg_write(INVALIDATE, 32'h1);
    accept_mask = 1 << variant_of(3, 0);
    poll_clear(INVALIDATE, 32'h1, 20000, "INVALIDATE");
    retire_variant(variant_of(2, 0));
    irq_model[0] = 1;
    irq_clear(4'h1);
    drain(20000);
    send(700, 50);
    drain(20000);

    // Context change with meshlets in flight
    walk_latency_min = 20;
    walk_latency_max = 100;
    launch_hold = 1;
    first_held = accepted;
    send(540, 40);
    wait_accepted(first_held + 40, 5000);
    cycles(50);
    reg_write(CONTEXT, 32'h5A);
    intake_frozen = 1;
    accept_mask = 1 << variant_of(3, 8'h5A);
    send(580, 60);
    reg_expect(CONTEXT, 32'h0, '1, "CONTEXT before the meshlets in flight launched");
    reg_expect(STATUS, 32'h4, 32'h6, "STATUS during a context change");
    reg_write(CONTEXT, 32'h77);
    reg_write(INVALIDATE, 32'h1);
    cycles(300);
    held_count = live_count;
    launch_hold = 0;
    while (live_count > 0 && cycle < watchdog_cycles) @(posedge drive);
    intake_frozen = 0;
    no_accept_before = last_launch_cycle + 256;
    context_a = 8'h5A;
    context_b = 8'h5A;
    if (held_count != 40) fail($sformatf("%0d of 40 held meshlets in flight at the context write", held_count));
    poll_clear(STATUS, 32'h4, 20000, "STATUS context change bit");
    reg_expect(CONTEXT, 32'h5A, '1, "CONTEXT after the change");
    reg_expect(IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS after a context change");
    irq_model[1] = 1;
    irq_clear(4'h3);
    send(750, 100);
    drain(30000);
    reg_expect(CONTEXT, 32'h5A, '1, "CONTEXT after writes during the change");
    check_counters(0);
  endtask

  task automatic run_payload();
    int before_writes;
    int before_reads;
    longint start;
    watchdog_cycles = 30000;
    rsp_ready_percent = 100;
    power_up();

    // Fill, then read back
    for (int word = 0; word < 64; word++) u_payload.push_write(10'(word), {4{next_random()}}, cycle);
    for (int word = 0; word < 64; word++) u_payload.push_read(10'(word), cycle);
    drain(2000);

    // One word written and read in one cycle
    for (int trial = 0; trial < 16; trial++) begin
      start = cycle + 2;
      u_payload.push_write(10'(trial * 5), {4{next_random()}}, start);
      u_payload.push_read(10'(trial * 5), start);
      drain(200);
    end

    // Two words of one macro in one cycle
    for (int trial = 0; trial < 16; trial++) begin
      start = cycle + 2;
      u_payload.push_write(10'(trial * 4), {4{next_random()}}, start);
      u_payload.push_read(10'(trial * 4 + 64), start);
      drain(200);
    end

    // Read after write under heavy read traffic on one macro
    start = cycle + 2;
    for (int step = 0; step < 400; step++) begin
      u_payload.push_read(10'((step % 64) * 4), start);
      if (step % 5 == 0) begin
        u_payload.push_write(10'((step % 64) * 4), {4{next_random()}}, start + step);
        u_payload.push_read(10'((step % 64) * 4), start + step);
      end
    end
    drain(4000);

    // One write and one read every cycle on different macros
    for (int word = 0; word < 256; word++) u_payload.push_write(10'(word), {4{next_random()}}, cycle);
    drain(2000);
    before_writes = payload_writes;
    before_reads = payload_reads;
    start = cycle + 2;
    for (int step = 0; step < 256; step++) begin
      u_payload.push_write(10'(step * 4 % 1024 + 1), {4{next_random()}}, start);
      u_payload.push_read(10'(step * 4 % 1024 + 3), start);
    end
    cycles(264);
    if (payload_writes - before_writes != 256 || payload_reads - before_reads != 256) begin
      fail($sformatf("%0d writes and %0d reads on different macros in 264 cycles, expected 256 each",
                     payload_writes - before_writes, payload_reads - before_reads));
    end
    drain(2000);

    // Random traffic with response backpressure, beside descriptors
    write_percent = 40;
    read_percent = 40;
    rsp_ready_percent = 50;
    payload_mask = 10'h01F;
    send(0, rows);
    cycles(3000);
    write_percent = 0;
    read_percent = 0;
    drain(4000);
    check_counters(1);
  endtask

  task automatic run_model_cases();
    int     row;
    int     first;
    int     count_before;
    int     offset;
    int     reached;
    int     wake;
    int     accept_target;
    int     fills_before;
    int     targets[$];
    longint start;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [35:0] page;
    int     grants_before [16];
    int     ready_count;
    logic [15:0] groups_seen;
    watchdog_cycles = 80000;
    walk_latency_min = 40;
    walk_latency_max = 40;
    power_up();
    send(0, 1);
    drain(2000);

    // Fill and lookup race: the second meshlet's handshake from six edges
    // before to six edges after the edge that takes the page's fill. The
    // descriptor waits out the intake's wake-up, which is learnt as we go,
    // and an offset that is missed is tried again.
    walk_latency_min = 1;
    walk_latency_max = 1;
    wake = 2;
    for (int trial = 0; trial < 32; trial++) begin
      if (trial % 16 == 0) begin
        targets.delete();
        for (int target = -6; target <= 6; target++) targets.push_back(target);
      end
      row = 1 + 2 * trial;
      page = desc_mem[1 + row][35:0];
      offset = targets.size() > 0 ? targets[0] : 0;
      hold_fills = 1;
      count_before = walks_total;
      fills_before = fills_total;
      send(row, 1);
      while (walks_total == count_before && cycle < watchdog_cycles) @(posedge drive);
      reg_read(MISS_COUNT, misses_before);
      cycles(10);
      after_drive();
      start = cycle;
      accept_target = accepted + 1;
      if (wake - offset >= 0) begin
        send(row + 1, 1);
        while (cycle < start + wake - offset) after_drive();
        hold_fills = 0;
      end else begin
        hold_fills = 0;
        while (cycle < start + offset - wake) after_drive();
        send(row + 1, 1);
      end
      wait_accepted(accept_target, 500);
      while (fills_total == fills_before && cycle < watchdog_cycles) @(posedge drive);
      reached = int'(last_accept_cycle - last_fill_cycle);
      if (debug) $display("race trial %0d: offset %0d reached %0d", trial, offset, reached);
      foreach (targets[index]) begin
        if (targets[index] == reached) begin
          targets.delete(index);
          break;
        end
      end
      drain(2000);
      reg_read(MISS_COUNT, misses_after);
      if (u_walker.walks_of(page) != 1) fail($sformatf("page %h walked %0d times around one fill", page, u_walker.walks_of(page)));
      if (trial < 16 && reached == -2 && misses_after != misses_before) begin
        fail($sformatf("a lookup two edges before the fill of its page adds %0d to MISS_COUNT", misses_after - misses_before));
      end
      if (trial % 16 == 15 && targets.size() > 0) begin
        fail($sformatf("fill and lookup race never reached offset %0d (trials %0d to %0d)", targets[0], trial - 15, trial));
      end
    end

    // Twelve pages of one set, fills back to back, evictions during replays
    walk_latency_min = 150;
    walk_latency_max = 150;
    walk_in_order = 1;
    l2_in_order = 0;
    l2_latency_min = 10;
    l2_latency_max = 40;
    for (int round_number = 0; round_number < 4; round_number++) begin
      send(80 + 48 * round_number, 48);
      drain(10000);
    end

    // More parked fetches than the table holds
    walk_latency_min = 500;
    walk_latency_max = 500;
    send(340, 80);
    drain(10000);
    if (u_walker.walks_of(desc_mem[1 + 340][35:0]) != 1 || u_walker.walks_of(desc_mem[1 + 340][81:46]) != 1) begin
      fail("pages shared by 80 meshlets not walked exactly once");
    end

    // Every miss-merge entry busy with a different number of fetches, twice,
    // so that an entry lost in the first round shows in the second
    walk_latency_min = 400;
    walk_latency_max = 400;
    for (int round_number = 0; round_number < 2; round_number++) begin
      u_walker.clear_peak();
      send(280 + 24 * round_number, 24);
      drain(10000);
      if (walks_peak < 16) fail($sformatf("at most %0d walks outstanding with 16 fresh pages", walks_peak));
    end
    for (int position = 280; position < 328; position++) begin
      if (u_walker.walks_of(desc_mem[1 + position][35:0]) != 1 || u_walker.walks_of(desc_mem[1 + position][81:46]) != 1) begin
        fail($sformatf("pages of row %0d not walked exactly once", position));
      end
    end

    // Every entry in turn takes a walk that is answered while no other walk
    // is sent, with the entries below it held busy
    walk_latency_min = 20;
    walk_latency_max = 20;
    for (int batch = 0; batch < 2; batch++) begin
      hold_fills = 1;
      for (int position = 430 + 31 * batch; position < 461 + 31 * batch; position++) begin
        count_before = walks_total;
        send(position, 1);
        while (walks_total == count_before && cycle < watchdog_cycles) @(posedge drive);
        if ((position - 430 - 31 * batch) % 2 == 0) begin
          u_walker.release_newest();
          wait_launches(launches + 1, 500);
        end
      end
      hold_fills = 0;
      drain(4000);
    end

    // Replay after eviction: pages A and B1 to B8 share set 5 of bank 0
    walk_latency_min = 20;
    walk_latency_max = 20;
    l2_in_order = 1;
    send(500, 3);
    drain(2000);
    hold_fills = 1;
    count_before = walks_total;
    send(503, 25);
    while (walks_total < count_before + 6 && cycle < watchdog_cycles) @(posedge drive);
    cycles(100);
    hold_credits = 1;
    send(528, 40);
    cycles(300);
    u_walker.release_page(desc_mem[1 + 503][35:0]);
    cycles(12);
    for (int position = 523; position < 528; position++) begin
      u_walker.release_page(desc_mem[1 + position][35:0]);
      cycles(2);
    end
    hold_fills = 0;
    cycles(40);
    hold_credits = 0;
    drain(4000);

    // Full parking places of bank 0 while bank 1 lookups go on. Each fetch
    // misses at most once, because a parked fetch replays only after its fill.
    reg_read(MISS_COUNT, misses_before);
    hold_fills = 1;
    count_before = index_requests_seen;
    fills_before = walks_total;
    send(570, 40);
    cycles(600);
    if (walks_total - fills_before != 8) fail($sformatf("%0d walks for 8 fresh pages", walks_total - fills_before));
    if (index_requests_seen - count_before < 32) begin
      fail($sformatf("only %0d bank 1 reads while bank 0 waits for its fills", index_requests_seen - count_before));
    end
    hold_fills = 0;
    drain(4000);
    reg_read(MISS_COUNT, misses_after);
    if (misses_after - misses_before < 32 || misses_after - misses_before > 40) begin
      fail($sformatf("%0d misses for 40 fetches on 8 fresh pages with 32 places, expected 32 to 40", misses_after - misses_before));
    end

    // Seventeen pages and sixteen entries
    hold_fills = 1;
    count_before = walks_total;
    send(620, 9);
    cycles(400);
    if (walks_total - count_before != 16 || walks_outstanding != 16) begin
      fail($sformatf("%0d walks sent and %0d outstanding for 18 pages with every fill held", walks_total - count_before, walks_outstanding));
    end
    hold_fills = 0;
    drain(4000);
    for (int position = 570; position < 629; position++) begin
      if (position >= 610 && position < 620) continue;
      if (u_walker.walks_of(desc_mem[1 + position][35:0]) != 1) fail($sformatf("vertex page of row %0d not walked exactly once", position));
    end

    // Fills presented in the cycle after their request
    l2_latency_min = 20;
    l2_latency_max = 20;
    walk_latency_min = 0;
    walk_latency_max = 0;
    send(660, 40);
    drain(4000);

    // Four fresh pages in one set of each bank take the four ways, and all
    // of them are still held when they are used again
    count_before = walks_total;
    send(700, 4);
    drain(4000);
    if (walks_total - count_before != 8) fail($sformatf("%0d walks for 8 fresh pages in two sets", walks_total - count_before));
    reg_read(MISS_COUNT, misses_before);
    send(704, 8);
    drain(4000);
    reg_read(MISS_COUNT, misses_after);
    if (misses_after != misses_before) fail($sformatf("%0d misses on four pages of one set, each filled once", misses_after - misses_before));
    for (int position = 700; position < 704; position++) begin
      if (u_walker.walks_of(desc_mem[1 + position][35:0]) != 1 || u_walker.walks_of(desc_mem[1 + position][81:46]) != 1) begin
        fail($sformatf("pages of row %0d not walked exactly once", position));
      end
    end

    // Launch pick order: 56 meshlets ready in several groups while the
    // mesh stage holds the launch port
    grants_before = group_grant;
    launch_hold = 1;
    send(712, 56);
    wait_accepted(accepted + 56, 2000);
    start = cycle;
    while (cycle < start + 2000) begin
      ready_count = 0;
      for (int id = 0; id < accepted; id++) begin
        if (inst_live[id] && inst_requested[id][0] && inst_requested[id][1] && resolved(id)) ready_count++;
      end
      if (ready_count == live_count) break;
      @(posedge drive);
    end
    if (ready_count != 56 || live_count != 56) fail($sformatf("%0d of %0d held meshlets have both blocks read", ready_count, live_count));
    cycles(20);
    order_slots.delete();
    order_record = 1;
    launch_hold = 0;
    drain(2000);
    order_record = 0;
    if (order_slots.size() != 56) fail($sformatf("%0d launches in the burst of 56", order_slots.size()));
    groups_seen = '0;
    foreach (order_slots[position]) groups_seen[order_slots[position] / 16] = 1;
    if ($countones(groups_seen) < 3) fail($sformatf("burst of 56 held in fewer than three slot groups (%b)", groups_seen));
    check_pick_order(grants_before);

    // Replay order. Rows 768-771 have their index page released first, so
    // their vertex page replays from place 0 and leaves the pointer at place 3.
    for (int place = 0; place < 32; place++) place_row[place] = -1;
    place_last = 31;
    park_vertex_fetches(768, 4, 2);
    release_index_page(desc_mem[1 + 768][81:46], 4);
    check_replay_order(desc_mem[1 + 768][35:0]);
    drain(2000);

    // A core reset clears the pointer, so rows 772-779 replay from place 0
    core_reset_assert();
    cycles(10);
    core_reset_release();
    wait_link(100);
    place_last = 31;
    park_vertex_fetches(772, 8, 2);
    check_replay_order(desc_mem[1 + 772][35:0]);
    release_index_page(desc_mem[1 + 772][81:46], 8);
    drain(2000);

    // Index blocks hit from here on. Rows 780-783 replay from place 0 and
    // leave the pointer at place 3, where the next two bursts start. The last
    // page parks in places 0 to 21 and 23 to 25 around place 22 of another
    // page, so the pointer passes 21 and then skips a place whose fill is
    // still held.
    park_vertex_fetches(780, 4, 1);
    check_replay_order(desc_mem[1 + 780][35:0]);
    park_vertex_fetches(784, 12, 1);
    check_replay_order(desc_mem[1 + 784][35:0]);
    park_vertex_fetches(796, 26, 2);
    check_replay_order(desc_mem[1 + 796][35:0]);
    check_replay_order(desc_mem[1 + 818][35:0]);
    hold_fills = 0;
    drain(4000);

    check_counters(1);

    // Every slot held while descriptors wait at the head of the queue. L2
    // reads take 2 x slots + 40 or 4 x slots cycles, the mesh stage takes
    // every launch, and the pages crowd a few sets, so lookups miss, walk
    // for 1 to 400 cycles and replay.
    stream_rows.delete();
    for (int row = 80; row < 272; row++) stream_rows.push_back(row);
    for (int row = 822; row < rows; row++) stream_rows.push_back(row);
    walk_latency_min = 1;
    walk_latency_max = 400;
    walk_in_order = 0;
    l2_in_order = 1;
    watchdog_cycles = cycle + 40 * stream_length + 20000;
    for (int round_number = 0; round_number < 4; round_number++) begin
      l2_latency_min = round_number % 2 == 0 ? 2 * slots + 40 : 4 * slots;
      l2_latency_max = l2_latency_min;
      first = accepted;
      count_before = launches;
      live_peak = 0;
      stream_left = stream_length;
      while (stream_left > 0 && cycle < watchdog_cycles) @(posedge drive);
      drain(10000);
      if (live_peak <= slots) fail($sformatf("at most %0d meshlets in flight in a stream that should hold all %0d slots", live_peak, slots));
      if (launches - count_before != accepted - first) fail($sformatf("%0d launches for %0d descriptors", launches - count_before, accepted - first));
    end
    check_counters(1);
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", max_errors));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("stream=%d", stream_length));
    void'($value$plusargs("power_up=%s", power_order));
    debug = $test$plusargs("debug");
    random_state = 32'h6A09E667 ^ seed;
    if (random_state == 0) random_state = 1;
    load_case();
    $display("mtu_tb: test %s seed %0d period %0.3f ns, %0d rows", test, seed, period_ns, rows);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "merge": run_merge();
      "faults": run_faults();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers": run_registers();
      "invalidate": run_invalidate();
      "payload": run_payload();
      "model_cases": run_model_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
