`timescale 1ns/1ps
// Scan shift of the mtu netlist at 100 MHz, every chain at once
module scan_flush_tb;

  int cycles = 0;
  int snapshots = 0;
  string stimulus_file;
  string response_file;
  string states_file;

  logic clk = 0;
  logic hclk = 0;
  logic hold = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [0:65535];

  // Shift mode: scan_en and test_mode high, resets released, every other input low
  mtu dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .desc_valid      (1'b0),
    .desc_data       (128'b0),
    .pw_valid        (1'b0),
    .pw_addr         (10'b0),
    .pw_data         (128'b0),
    .launch_ready    (1'b0),
    .pr_req_valid    (1'b0),
    .pr_req_addr     (10'b0),
    .pr_rsp_ready    (1'b0),
    .l2_req_credit   (1'b0),
    .l2_cpl_valid    (1'b0),
    .l2_cpl_tag      (9'b0),
    .l2_cpl_error    (1'b0),
    .walk_req_ready  (1'b0),
    .walk_fill_valid (1'b0),
    .walk_fill_data  (64'b0),
    .hsel            (1'b0),
    .haddr           (12'b0),
    .htrans          (2'b0),
    .hwrite          (1'b0),
    .hsize           (3'b0),
    .hwdata          (32'b0),
    .hready          (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 if (!hold) clk = ~clk;
  always #5 if (!hold) hclk = ~hclk;

  // Generated per netlist: one $fdisplay per chain of every flop's QN, in list order
  `include "read_flops.svh"

  // scan_in changes on the falling edge and scan_out is sampled 100 ps
  // before the rising edge, so that row t of the response is the chain's
  // output before the edge that takes row t of the stimulus. In the last
  // cycles both clocks are then held low for one period while the flop
  // states are read, and the rising edge follows 100 ps after the release.
  initial begin
    int response;
    int states;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("snapshots=%d", snapshots)
        || !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("states=%s", states_file)) begin
      $display("SCAN BENCH ERROR: +cycles, +snapshots, +stimulus, +response and +states are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    states = $fopen(states_file, "w");
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      scan_in = stimulus[t];
      #4.9;
      $fdisplay(response, "%b", scan_out);
      if (t >= cycles - snapshots) begin
        hold = 1;
        #10;
        read_flops(states);
        hold = 0;
      end
    end
    $fclose(response);
    $fclose(states);
    $display("SCAN BENCH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
