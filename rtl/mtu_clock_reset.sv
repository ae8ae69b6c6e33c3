// Reset synchronizers, run levels, link-up delay and root clock gates
module mtu_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  input  logic intake_clock_enable,
  input  logic translate_clock_enable,
  input  logic miss_clock_enable,
  input  logic prefetch_clock_enable,
  input  logic scoreboard_clock_enable,
  input  logic payload_clock_enable,
  input  logic registers_clock_enable,
  output logic core_run,
  output logic core_reset,
  output logic fabric_run,
  output logic fabric_reset,
  output logic link_up,
  output logic clk_intake,
  output logic clk_translate,
  output logic clk_miss,
  output logic clk_prefetch,
  output logic clk_scoreboard,
  output logic clk_payload,
  output logic hclk_registers
);

  logic       core_run_synced;
  logic       fabric_run_sampled;
  logic [3:0] link_delay;

  // Reset synchronizer
  // Both edges of the core reset pass through two flops, so the core run level
  // changes only after a clock edge and every path from it is an ordinary
  // timed path.
  mtu_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_run_synced)
  );

  // The fabric run level is hresetn taken by one flop at each rising edge of
  // hclk. AMBA AHB releases hresetn synchronously to hclk, so the release is
  // an ordinary timed input, and the AHB-Lite port acts from the first edge
  // at which hresetn is high, as a master on the same pin does. The assertion
  // is asynchronous, and the flop has a whole hclk cycle to settle before any
  // flop, output or gate enable uses it, while the fabric beyond the port is
  // in reset itself.
  mtu_sample u_fabric_sample (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (fabric_run_sampled)
  );

  // Run levels, held high through scan
  assign core_run = core_run_synced | test_mode;
  assign core_reset = ~core_run;
  assign fabric_run = fabric_run_sampled | test_mode;
  assign fabric_reset = ~fabric_run;

  // Link-up delay
  always_ff @(posedge clk) begin
    if (core_reset) begin
      link_delay <= '0;
    end else begin
      link_delay <= {link_delay[2:0], 1'b1};
    end
  end

  assign link_up = link_delay[3] & core_run;

  // Root clock gates
  mtu_clock_gate u_gate_intake (
    .clk       (clk),
    .enable    (intake_clock_enable | core_reset),
    .test_mode (test_mode),
    .gated_clk (clk_intake)
  );

  mtu_clock_gate u_gate_translate (
    .clk       (clk),
    .enable    (translate_clock_enable | core_reset),
    .test_mode (test_mode),
    .gated_clk (clk_translate)
  );

  mtu_clock_gate u_gate_miss (
    .clk       (clk),
    .enable    (miss_clock_enable | core_reset),
    .test_mode (test_mode),
    .gated_clk (clk_miss)
  );

  mtu_clock_gate u_gate_prefetch (
    .clk       (clk),
    .enable    (prefetch_clock_enable | core_reset),
    .test_mode (test_mode),
    .gated_clk (clk_prefetch)
  );

  mtu_clock_gate u_gate_scoreboard (
    .clk       (clk),
    .enable    (scoreboard_clock_enable | core_reset),
    .test_mode (test_mode),
    .gated_clk (clk_scoreboard)
  );

  mtu_clock_gate u_gate_payload (
    .clk       (clk),
    .enable    (payload_clock_enable | core_reset),
    .test_mode (test_mode),
    .gated_clk (clk_payload)
  );

  mtu_clock_gate u_gate_registers (
    .clk       (hclk),
    .enable    (registers_clock_enable | fabric_reset),
    .test_mode (test_mode),
    .gated_clk (hclk_registers)
  );

endmodule
