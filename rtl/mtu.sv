// Serles-MTU: meshlet-descriptor translation and payload unit. Descriptors are
// queued and split into two block fetches, the fetches are translated and read
// from L2, and a meshlet launches once both of its blocks are resident. The
// payload buffer and the AHB-Lite register block sit beside that pipeline.
module mtu #(
  parameter int SB_ENTRIES = 118
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Payload write
  input  logic         pw_valid,
  output logic         pw_ready,
  input  logic [9:0]   pw_addr,
  input  logic [127:0] pw_data,

  // Launch
  output logic         launch_valid,
  input  logic         launch_ready,
  output logic [95:0]  launch_data,

  // Payload read
  input  logic         pr_req_valid,
  output logic         pr_req_ready,
  input  logic [9:0]   pr_req_addr,
  output logic         pr_rsp_valid,
  input  logic         pr_rsp_ready,
  output logic [127:0] pr_rsp_data,

  // L2 credit link
  output logic         l2_link_up,
  output logic         l2_req_valid,
  output logic [63:0]  l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_cpl_valid,
  input  logic [8:0]   l2_cpl_tag,
  input  logic         l2_cpl_error,

  // Page walker
  output logic         walk_link_up,
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [47:0]  walk_req_data,
  input  logic         walk_fill_valid,
  output logic         walk_fill_ready,
  input  logic [63:0]  walk_fill_data,

  // AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import mtu_pkg::*;

  // Clocks, resets and run levels
  logic core_run;
  logic core_reset;
  logic fabric_run;
  logic fabric_reset;
  logic link_up;

  logic clk_intake;
  logic clk_translate;
  logic clk_miss;
  logic clk_prefetch;
  logic clk_scoreboard;
  logic clk_payload;
  logic hclk_registers;

  logic intake_clock_enable;
  logic translate_clock_enable;
  logic miss_clock_enable;
  logic prefetch_clock_enable;
  logic scoreboard_clock_enable;
  logic payload_clock_enable;
  logic registers_clock_enable;

  // Intake to scoreboard and translation
  logic                   slot_available;
  logic [SLOT_BITS-1:0]   slot_id;
  logic                   park_valid;
  logic [PARK_BITS-1:0]   park_word;
  logic                   vertex_fetch_valid;
  logic                   vertex_fetch_ready;
  logic [FETCH_BITS-1:0]  vertex_fetch_data;
  logic                   index_fetch_valid;
  logic                   index_fetch_ready;
  logic [FETCH_BITS-1:0]  index_fetch_data;
  logic                   intake_empty;

  // Translation to prefetch
  logic                   hit0_valid;
  logic [READ_BITS-1:0]   hit0_data;
  logic                   hit1_valid;
  logic [READ_BITS-1:0]   hit1_data;
  logic                   read_queue_ready;
  logic                   prefetch_idle;

  // Completions and fault retirement into the scoreboard
  logic                   cpl_valid;
  logic [CTAG_BITS-1:0]   cpl_tag;
  logic                   cpl_error;
  logic                   fault_valid;
  logic [CTAG_BITS-1:0]   fault_tag;
  logic                   scoreboard_empty;

  // Control and events
  logic [7:0]             context_id;
  logic                   hold_descriptors;
  logic                   invalidate_request;
  logic                   invalidate_busy;
  logic                   invalidate_done;
  logic                   sweep_busy;
  logic                   event_launch;
  logic                   event_launch_fault;
  logic                   event_launch_error;
  logic [1:0]             event_miss;
  logic                   event_walk;

  mtu_clock_reset u_clock_reset (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .test_mode               (test_mode),
    .intake_clock_enable     (intake_clock_enable),
    .translate_clock_enable  (translate_clock_enable),
    .miss_clock_enable       (miss_clock_enable),
    .prefetch_clock_enable   (prefetch_clock_enable),
    .scoreboard_clock_enable (scoreboard_clock_enable),
    .payload_clock_enable    (payload_clock_enable),
    .registers_clock_enable  (registers_clock_enable),
    .core_run                (core_run),
    .core_reset              (core_reset),
    .fabric_run              (fabric_run),
    .fabric_reset            (fabric_reset),
    .link_up                 (link_up),
    .clk_intake              (clk_intake),
    .clk_translate           (clk_translate),
    .clk_miss                (clk_miss),
    .clk_prefetch            (clk_prefetch),
    .clk_scoreboard          (clk_scoreboard),
    .clk_payload             (clk_payload),
    .hclk_registers          (hclk_registers)
  );

  mtu_intake u_intake (
    .clk                (clk),
    .clk_gated          (clk_intake),
    .reset              (core_reset),
    .run                (core_run),
    .test_mode          (test_mode),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .hold_descriptors   (hold_descriptors),
    .slot_available     (slot_available),
    .slot_id            (slot_id),
    .park_valid         (park_valid),
    .park_word          (park_word),
    .vertex_fetch_valid (vertex_fetch_valid),
    .vertex_fetch_ready (vertex_fetch_ready),
    .vertex_fetch_data  (vertex_fetch_data),
    .index_fetch_valid  (index_fetch_valid),
    .index_fetch_ready  (index_fetch_ready),
    .index_fetch_data   (index_fetch_data),
    .intake_empty       (intake_empty),
    .clock_enable       (intake_clock_enable)
  );

  // Translation cache and miss-merge table
  logic [PAGE_BITS-1:0]   probe_page0;
  logic [PAGE_BITS-1:0]   probe_page1;
  logic [1:0]             lookup_miss;
  logic [1:0]             lookup_replay;
  logic [FETCH_BITS-1:0]  lookup_fetch0;
  logic [FETCH_BITS-1:0]  lookup_fetch1;
  logic [5:0]             lookup_place;
  logic [3:0]             lookup_entry;
  logic                   replay_valid;
  logic                   replay_ready;
  logic [FETCH_BITS-1:0]  replay_fetch;
  logic [5:0]             replay_place;
  logic [3:0]             replay_entry;
  logic [4:0]             free_entries;
  logic                   fill_valid;
  logic                   fill_ready;
  logic [PAGE_BITS-1:0]   fill_page;
  logic [FRAME_BITS-1:0]  fill_frame;
  logic [ATTR_BITS-1:0]   fill_attributes;
  logic                   fill_done;
  logic                   invalidate_mark;
  logic                   marked_any;
  logic                   fault_bank;

  mtu_translate u_translate (
    .clk_gated          (clk_translate),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .vertex_fetch_valid (vertex_fetch_valid),
    .vertex_fetch_ready (vertex_fetch_ready),
    .vertex_fetch_data  (vertex_fetch_data),
    .index_fetch_valid  (index_fetch_valid),
    .index_fetch_ready  (index_fetch_ready),
    .index_fetch_data   (index_fetch_data),
    .hit0_valid         (hit0_valid),
    .hit0_data          (hit0_data),
    .hit1_valid         (hit1_valid),
    .hit1_data          (hit1_data),
    .read_queue_ready   (read_queue_ready),
    .prefetch_idle      (prefetch_idle),
    .probe_page0        (probe_page0),
    .probe_page1        (probe_page1),
    .lookup_miss        (lookup_miss),
    .lookup_replay      (lookup_replay),
    .lookup_fetch0      (lookup_fetch0),
    .lookup_fetch1      (lookup_fetch1),
    .lookup_place       (lookup_place),
    .lookup_entry       (lookup_entry),
    .replay_valid       (replay_valid),
    .replay_ready       (replay_ready),
    .replay_fetch       (replay_fetch),
    .replay_place       (replay_place),
    .replay_entry       (replay_entry),
    .free_entries       (free_entries),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_page          (fill_page),
    .fill_frame         (fill_frame),
    .fill_attributes    (fill_attributes),
    .fill_done          (fill_done),
    .fault_valid        (fault_valid),
    .fault_bank         (fault_bank),
    .invalidate_request (invalidate_request),
    .invalidate_busy    (invalidate_busy),
    .invalidate_done    (invalidate_done),
    .invalidate_mark    (invalidate_mark),
    .marked_any         (marked_any),
    .sweep_busy         (sweep_busy),
    .event_miss         (event_miss),
    .clock_enable       (translate_clock_enable)
  );

  mtu_miss_merge u_miss_merge (
    .clk             (clk),
    .clk_gated       (clk_miss),
    .reset           (core_reset),
    .run             (core_run),
    .link_up         (link_up),
    .context_id      (context_id),
    .walk_link_up    (walk_link_up),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (walk_fill_data),
    .probe_page0     (probe_page0),
    .probe_page1     (probe_page1),
    .lookup_miss     (lookup_miss),
    .lookup_replay   (lookup_replay),
    .lookup_fetch0   (lookup_fetch0),
    .lookup_fetch1   (lookup_fetch1),
    .lookup_place    (lookup_place),
    .lookup_entry    (lookup_entry),
    .replay_valid    (replay_valid),
    .replay_ready    (replay_ready),
    .replay_fetch    (replay_fetch),
    .replay_place    (replay_place),
    .replay_entry    (replay_entry),
    .free_entries    (free_entries),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_page       (fill_page),
    .fill_frame      (fill_frame),
    .fill_attributes (fill_attributes),
    .fill_done       (fill_done),
    .invalidate_mark (invalidate_mark),
    .marked_any      (marked_any),
    .fault_valid     (fault_valid),
    .fault_tag       (fault_tag),
    .fault_bank      (fault_bank),
    .event_walk      (event_walk),
    .clock_enable    (miss_clock_enable)
  );

  mtu_prefetch u_prefetch (
    .clk              (clk),
    .clk_gated        (clk_prefetch),
    .reset            (core_reset),
    .run              (core_run),
    .link_up          (link_up),
    .hit0_valid       (hit0_valid),
    .hit0_data        (hit0_data),
    .hit1_valid       (hit1_valid),
    .hit1_data        (hit1_data),
    .read_queue_ready (read_queue_ready),
    .l2_link_up       (l2_link_up),
    .l2_req_valid     (l2_req_valid),
    .l2_req_data      (l2_req_data),
    .l2_req_credit    (l2_req_credit),
    .l2_cpl_valid     (l2_cpl_valid),
    .l2_cpl_tag       (l2_cpl_tag),
    .l2_cpl_error     (l2_cpl_error),
    .cpl_valid        (cpl_valid),
    .cpl_tag          (cpl_tag),
    .cpl_error        (cpl_error),
    .prefetch_idle    (prefetch_idle),
    .clock_enable     (prefetch_clock_enable)
  );

  mtu_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk_gated          (clk_scoreboard),
    .reset              (core_reset),
    .run                (core_run),
    .test_mode          (test_mode),
    .slot_available     (slot_available),
    .slot_id            (slot_id),
    .park_valid         (park_valid),
    .park_word          (park_word),
    .cpl_valid          (cpl_valid),
    .cpl_tag            (cpl_tag),
    .cpl_error          (cpl_error),
    .fault_valid        (fault_valid),
    .fault_tag          (fault_tag),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_data        (launch_data),
    .scoreboard_empty   (scoreboard_empty),
    .event_launch       (event_launch),
    .event_launch_fault (event_launch_fault),
    .event_launch_error (event_launch_error),
    .clock_enable       (scoreboard_clock_enable)
  );

  mtu_payload u_payload (
    .clk          (clk),
    .clk_gated    (clk_payload),
    .reset        (core_reset),
    .run          (core_run),
    .test_mode    (test_mode),
    .pw_valid     (pw_valid),
    .pw_ready     (pw_ready),
    .pw_addr      (pw_addr),
    .pw_data      (pw_data),
    .pr_req_valid (pr_req_valid),
    .pr_req_ready (pr_req_ready),
    .pr_req_addr  (pr_req_addr),
    .pr_rsp_valid (pr_rsp_valid),
    .pr_rsp_ready (pr_rsp_ready),
    .pr_rsp_data  (pr_rsp_data),
    .clock_enable (payload_clock_enable)
  );

  mtu_registers u_registers (
    .hclk               (hclk),
    .hclk_gated         (hclk_registers),
    .fabric_reset       (fabric_reset),
    .fabric_run         (fabric_run),
    .clk                (clk),
    .core_reset         (core_reset),
    .hresetn            (hresetn),
    .core_run           (core_run),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .irq                (irq),
    .context_id         (context_id),
    .hold_descriptors   (hold_descriptors),
    .invalidate_request (invalidate_request),
    .invalidate_busy    (invalidate_busy),
    .invalidate_done    (invalidate_done),
    .sweep_busy         (sweep_busy),
    .intake_empty       (intake_empty),
    .scoreboard_empty   (scoreboard_empty),
    .event_launch       (event_launch),
    .event_launch_fault (event_launch_fault),
    .event_launch_error (event_launch_error),
    .event_miss         (event_miss),
    .event_walk         (event_walk),
    .clock_enable       (registers_clock_enable)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
