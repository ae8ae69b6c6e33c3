// Four-state reset bench: every flop and macro word starts unknown
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD  = 1.111;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 0.37;
  localparam int  RESET_EDGES = 4;
  localparam int  SETTLE_EDGES = 2;
  localparam int  SWEEP_EDGES = 300;
  localparam int  TAIL_EDGES  = 60;
  localparam logic [127:0] DESCRIPTOR = {36'h0, 4'd3, 6'd0, 36'h0_0000_0201, 4'd1, 6'd2, 36'h0_0000_0100};

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Inputs, all defined from time zero
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         pw_valid = 1'b0;
  logic [9:0]   pw_addr = '0;
  logic [127:0] pw_data = '0;
  logic         launch_ready = 1'b1;
  logic         pr_req_valid = 1'b0;
  logic [9:0]   pr_req_addr = '0;
  logic         pr_rsp_ready = 1'b1;
  logic         l2_req_credit = 1'b0;
  logic         l2_cpl_valid = 1'b0;
  logic [8:0]   l2_cpl_tag = '0;
  logic         l2_cpl_error = 1'b0;
  logic         walk_req_ready = 1'b1;
  logic         walk_fill_valid = 1'b0;
  logic [63:0]  walk_fill_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // Outputs
  wire          desc_ready;
  wire          pw_ready;
  wire          launch_valid;
  wire  [95:0]  launch_data;
  wire          pr_req_ready;
  wire          pr_rsp_valid;
  wire  [127:0] pr_rsp_data;
  wire          l2_link_up;
  wire          l2_req_valid;
  wire  [63:0]  l2_req_data;
  wire          walk_link_up;
  wire          walk_req_valid;
  wire  [47:0]  walk_req_data;
  wire          walk_fill_ready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire          irq;
  wire  [15:0]  scan_out;

  mtu dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Edge counts and run levels as the interface defines them: the block acts
  // on a change of its reset at the second rising edge of its clock after it
  int clk_edges = 0;
  int hclk_edges = 0;
  int core_release_edge = 1 << 30;
  int fabric_release_edge = 1 << 30;
  int failures = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int data_x_while_idle = 0;
  bit descriptor_taken = 0;
  bit walk_seen = 0;
  bit read_done = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) $display("X  %0.3f ns  %s", $realtime, what);
  endtask

  // Icarus 13 gives $isunknown of a variable bit select as 1, so single bits
  // are compared instead
  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Core control outputs, sampled 50 ps before each clk edge
  wire [9:0] core_control = {desc_ready, pw_ready, launch_valid, pr_req_ready, pr_rsp_valid,
                             l2_link_up, l2_req_valid, walk_link_up, walk_req_valid, walk_fill_ready};
  string core_names [10] = '{"desc_ready", "pw_ready", "launch_valid", "pr_req_ready", "pr_rsp_valid",
                             "l2_link_up", "l2_req_valid", "walk_link_up", "walk_req_valid", "walk_fill_ready"};

  always @(posedge clk) begin
    #(CLK_PERIOD - 0.05);
    if (clk_edges >= SETTLE_EDGES) begin
      core_samples++;
      for (int i = 0; i < 10; i++) begin
        if (unknown(core_control[9 - i])) begin
          fail($sformatf("%s is %b after clk edge %0d", core_names[i], core_control[9 - i], clk_edges));
        end else if (clk_edges < core_release_edge + SETTLE_EDGES && core_control[9 - i] !== 1'b0) begin
          fail($sformatf("%s is high in core reset after clk edge %0d", core_names[i], clk_edges));
        end
      end
      if (l2_req_valid === 1'b1 && $isunknown(l2_req_data)) fail("l2_req_data unknown with l2_req_valid high");
      if (walk_req_valid === 1'b1 && $isunknown(walk_req_data)) fail("walk_req_data unknown with walk_req_valid high");
      if (launch_valid === 1'b1 && $isunknown(launch_data)) fail("launch_data unknown with launch_valid high");
      if ((l2_req_valid === 1'b0 && $isunknown(l2_req_data)) || (walk_req_valid === 1'b0 && $isunknown(walk_req_data))
          || (launch_valid === 1'b0 && $isunknown(launch_data))) begin
        data_x_while_idle++;
      end
      if (walk_req_valid === 1'b1) walk_seen = 1;
    end
  end

  // Root clock gates, sampled in the high phase of their clock. While a run
  // level is low every gate of its domain must be open, so that the
  // synchronous reset reaches the flops behind it. This is checked on the gate
  // outputs because Icarus takes a rise from 0 to x as a clock edge, which
  // would reset the flops behind a gate that is not known to be open.
  wire [5:0] core_gates = {dut.clk_intake, dut.clk_translate, dut.clk_miss,
                           dut.clk_prefetch, dut.clk_scoreboard, dut.clk_payload};
  string gate_names [6] = '{"clk_intake", "clk_translate", "clk_miss",
                            "clk_prefetch", "clk_scoreboard", "clk_payload"};
  int gate_samples = 0;

  always @(posedge clk) begin
    #0.25;
    if (clk_edges > SETTLE_EDGES) begin
      gate_samples++;
      for (int i = 0; i < 6; i++) begin
        if (unknown(core_gates[5 - i])) begin
          fail($sformatf("gated clock %s is %b after clk edge %0d", gate_names[i], core_gates[5 - i], clk_edges));
        end else if (clk_edges < core_release_edge + SETTLE_EDGES && core_gates[5 - i] !== 1'b1) begin
          fail($sformatf("gate of %s is closed in core reset after clk edge %0d", gate_names[i], clk_edges));
        end
      end
    end
  end

  always @(posedge hclk) begin
    #0.25;
    if (hclk_edges > SETTLE_EDGES) begin
      gate_samples++;
      if (unknown(dut.hclk_registers)) begin
        fail($sformatf("gated clock hclk_registers is %b after hclk edge %0d", dut.hclk_registers, hclk_edges));
      end else if (hclk_edges < fabric_release_edge + SETTLE_EDGES && dut.hclk_registers !== 1'b1) begin
        fail($sformatf("gate of hclk_registers is closed in fabric reset after hclk edge %0d", hclk_edges));
      end
    end
  end

  // Fabric control outputs, sampled 50 ps before each hclk edge
  always @(posedge hclk) begin
    #(HCLK_PERIOD - 0.05);
    if (hclk_edges >= SETTLE_EDGES) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) fail($sformatf("hreadyout is %b after hclk edge %0d", hreadyout, hclk_edges));
      if ($isunknown(hresp)) fail($sformatf("hresp is %b after hclk edge %0d", hresp, hclk_edges));
      if ($isunknown(irq)) fail($sformatf("irq is %b after hclk edge %0d", irq, hclk_edges));
      if (hclk_edges < fabric_release_edge + SETTLE_EDGES
          && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0 || irq !== 1'b0)) begin
        fail($sformatf("fabric outputs %b %b %h %b in fabric reset after hclk edge %0d",
                       hreadyout, hresp, hrdata, irq, hclk_edges));
      end
    end
  end

  // Reset for exactly the minimum the interface allows. With +release=together
  // the core reset is held until the fabric reset ends.
  string release_order = "minimum";

  initial begin
    void'($value$plusargs("release=%s", release_order));
    if (release_order == "together") begin
      repeat (RESET_EDGES) @(posedge hclk);
    end else begin
      repeat (RESET_EDGES) @(posedge clk);
    end
    #0.1 rst_n = 1'b1;
    core_release_edge = clk_edges;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    fabric_release_edge = hclk_edges;
  end

  // One descriptor after the sweep, so that a lookup reads the cleared cache
  initial begin
    wait (rst_n === 1'b1);
    repeat (SWEEP_EDGES) @(posedge clk);
    #0.1 desc_valid = 1'b1;
    desc_data = DESCRIPTOR;
    for (int i = 0; i < 40 && !descriptor_taken; i++) begin
      #(CLK_PERIOD - 0.15);
      if (desc_ready === 1'b1) descriptor_taken = 1;
      @(posedge clk);
      #0.1;
    end
    desc_valid = 1'b0;
    desc_data = '0;
  end

  // One AHB read of STATUS after both resets
  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (SWEEP_EDGES / 2) @(posedge hclk);
    #0.1 hsel = 1'b1;
    haddr = 12'h004;
    htrans = 2'b10;
    @(posedge hclk);
    #0.1 hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    for (int i = 0; i < 40 && !read_done; i++) begin
      #(HCLK_PERIOD - 0.15);
      if (hreadyout === 1'b1) begin
        read_done = 1;
        if ($isunknown(hrdata)) fail($sformatf("hrdata of the STATUS read is %h", hrdata));
      end
      @(posedge hclk);
      #0.1;
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (SWEEP_EDGES + 40 + TAIL_EDGES) @(posedge clk);
    $display("FIGURE core_samples %0d", core_samples);
    $display("FIGURE fabric_samples %0d", fabric_samples);
    $display("FIGURE gate_samples %0d", gate_samples);
    $display("FIGURE failed_samples %0d", failures);
    $display("FIGURE data_unknown_while_valid_low %0d", data_x_while_idle);
    if (!descriptor_taken) fail("the descriptor after the sweep was never taken");
    if (!walk_seen) fail("the descriptor's lookup sent no walk request");
    if (!read_done) fail("the STATUS read never completed");
    $display("%s", failures == 0 ? "FOUR-STATE PASS" : "FOUR-STATE FAIL");
    $finish;
  end

endmodule
