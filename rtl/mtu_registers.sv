// Register block: the AHB-Lite half on hclk and the control half on clk
module mtu_registers (
  input  logic        hclk,
  input  logic        hclk_gated,
  input  logic        fabric_reset,
  input  logic        fabric_run,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        hresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  // The core half tells the fabric half itself when it takes requests
  input  logic        core_run,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  output logic [7:0]  context_id,
  output logic        hold_descriptors,
  output logic        invalidate_request,
  /* verilator lint_off UNUSEDSIGNAL */
  // The invalidation is tracked here from request to done
  input  logic        invalidate_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        invalidate_done,
  input  logic        sweep_busy,
  input  logic        intake_empty,
  input  logic        scoreboard_empty,
  input  logic        event_launch,
  input  logic        event_launch_fault,
  input  logic        event_launch_error,
  input  logic [1:0]  event_miss,
  input  logic        event_walk,
  output logic        clock_enable
);

  // Handshake between the halves
  logic        core_open;
  logic        core_open_seen;
  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic [7:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        irq_pending;

  mtu_registers_ahb u_ahb (
    .hclk          (hclk),
    .hclk_gated    (hclk_gated),
    .fabric_reset  (fabric_reset),
    .fabric_run    (fabric_run),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .core_open      (core_open),
    .core_open_seen (core_open_seen),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .irq_pending   (irq_pending),
    .clock_enable  (clock_enable)
  );

  mtu_registers_core u_core (
    .clk                (clk),
    .core_reset         (core_reset),
    .hresetn            (hresetn),
    .core_open          (core_open),
    .core_open_seen     (core_open_seen),
    .request            (request),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .irq_pending        (irq_pending),
    .context_id         (context_id),
    .hold_descriptors   (hold_descriptors),
    .invalidate_request (invalidate_request),
    .invalidate_done    (invalidate_done),
    .sweep_busy         (sweep_busy),
    .intake_empty       (intake_empty),
    .scoreboard_empty   (scoreboard_empty),
    .event_launch       (event_launch),
    .event_launch_fault (event_launch_fault),
    .event_launch_error (event_launch_error),
    .event_miss         (event_miss),
    .event_walk         (event_walk)
  );

endmodule
