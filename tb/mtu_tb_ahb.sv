`timescale 1ns/1ps
// AHB-Lite manager for the register block, with the bus-level checks
module mtu_tb_ahb (
  input  logic        hclk,
  input  logic        hsample,
  input  logic        hdrive,
  input  logic        hresetn,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  input  logic        irq
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int WAIT_LIMIT = 40;

  // Outcome of one transfer. A transfer that the fabric reset cut in its
  // data phase is taken but not done.
  typedef struct {
    bit          taken;
    bit          done;
    bit          error;
    bit          first_cycle;
    int          waits;
    logic [31:0] read_data;
  } result_t;

  bit     run = 0;
  bit     run_rose = 0;
  bit     reset_data_random = 1;
  bit     port_reset = 1;
  bit     armed = 0;
  bit     data_phase = 0;
  bit     other_stall = 0;
  int     taken_count = 0;
  longint hcycle = 0;
  int     errors = 0;
  int     max_errors = 1;
  int unsigned random_state = 32'h3C6E_F372;

  bit debug = 0;

  always @(posedge hsample) begin
    if (debug && (hsel || !hreadyout || hresp || !hresetn)) begin
      $display("%0.3f ns hclk %0d: hresetn %b hsel %b haddr %h htrans %b hwrite %b hsize %0d hwdata %h | hreadyout %b hresp %b hrdata %h",
               $realtime, hcycle, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hreadyout, hresp, hrdata);
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns ahb: %s", $realtime, message);
    errors++;
    if (errors >= max_errors) $finish;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed;
    if (random_state == 0) random_state = 1;
    debug = $test$plusargs("debug");
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Another subordinate on the bus can hold hready low
  assign hready = hreadyout & ~other_stall;

  // The manager shares hresetn with the block. It leaves reset at the first
  // edge at which the pin is high and may start a transfer right after it.
  // In reset it drives IDLE, and hwdata zero and then, unless told to hold
  // zero, a new value in every cycle.
  always @(negedge hresetn) begin
    run = 0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  always @(posedge hclk) begin
    run_rose = hresetn && !run;
    run = hresetn;
    hcycle <= hcycle + 1;
    if (hcycle == 3) armed <= 1;
  end

  always @(posedge hdrive) begin
    if (!run && reset_data_random) hwdata = next_random();
  end

  function automatic void set_reset_data(input bit random_data);
    reset_data_random = random_data;
  endfunction

  // Port outputs from the first edge at which hresetn is low until the
  // first one at which it is high again, and outside data phases, with the
  // data phase followed from the bus itself
  bit in_data = 0;

  always @(posedge hsample) begin
    if (armed && port_reset) begin
      if (!hreadyout || hresp || hrdata != 0 || irq) begin
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h irq %b", hreadyout, hresp, hrdata, irq));
      end
      in_data = 0;
    end else if (armed) begin
      if (!in_data && (!hreadyout || hresp)) fail($sformatf("idle bus: hreadyout %b hresp %b", hreadyout, hresp));
      if (in_data && hreadyout) in_data = 0;
      if (hsel && htrans[1] && hready) in_data = 1;
    end
    port_reset = !hresetn;
  end

  // Address phase, driven in the first cycle in which the manager runs
  task automatic address_phase(input bit write, input logic [11:0] address, input logic [2:0] size,
                               input logic [1:0] trans, inout result_t result);
    @(posedge hdrive);
    while (!run) @(posedge hdrive);
    result.first_cycle = run_rose;
    hsel = 1;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
  endtask

  // Waits for the edge that takes the address phase, or for the reset
  task automatic address_taken(inout result_t result);
    do begin
      @(posedge hsample);
      if (!run) return;
    end while (!hready);
    result.taken = 1;
    taken_count++;
  endtask

  // Data phase up to its last cycle, or until the reset cuts it
  task automatic data_phase_end(input logic [11:0] address, inout result_t result);
    bit error_first;
    error_first = 0;
    data_phase = 1;
    forever begin
      @(posedge hsample);
      if (!run) break;
      if (hreadyout) begin
        result.done = 1;
        break;
      end
      if (hresp) begin
        if (error_first) fail($sformatf("ERROR response to %h longer than one wait cycle", address));
        error_first = 1;
      end else if (error_first) begin
        fail($sformatf("ERROR response to %h dropped hresp before its last cycle", address));
      end
      result.waits++;
      if (result.waits > WAIT_LIMIT) begin
        fail($sformatf("transfer to %h waits more than %0d cycles", address, WAIT_LIMIT));
        break;
      end
    end
    data_phase = 0;
    if (!result.done) return;
    result.error = hresp;
    result.read_data = hrdata;
    if (hresp && !error_first) fail($sformatf("ERROR response to %h without its first cycle", address));
    if (!hresp && error_first) fail($sformatf("response to %h started as ERROR and ended OKAY", address));
  endtask

  // One transfer, its outcome in last
  result_t last;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, input logic [1:0] trans);
    result_t result;
    result = '{default: 0};
    address_phase(write, address, size, trans, result);
    address_taken(result);
    if (result.taken) begin
      @(posedge hdrive);
      if (run) begin
        hsel = 0;
        htrans = IDLE;
        hwdata = write_data;
        data_phase_end(address, result);
      end
    end
    last = result;
  endtask

  // Two transfers, the second address phase in the first data phase
  result_t pair_first;
  result_t pair_second;

  task automatic transfer_pair(input bit write_first, input logic [11:0] address_first,
                               input logic [31:0] data_first, input bit write_second,
                               input logic [11:0] address_second, input logic [31:0] data_second);
    result_t first;
    result_t second;
    first = '{default: 0};
    second = '{default: 0};
    address_phase(write_first, address_first, 3'd2, NONSEQ, first);
    address_taken(first);
    if (first.taken) begin
      @(posedge hdrive);
      if (run) begin
        haddr = address_second;
        htrans = NONSEQ;
        hwrite = write_second;
        hwdata = data_first;
        data_phase_end(address_first, first);
      end
    end
    if (first.done) begin
      second.taken = 1;
      taken_count++;
      @(posedge hdrive);
      if (run) begin
        hsel = 0;
        htrans = IDLE;
        hwdata = data_second;
        data_phase_end(address_second, second);
      end
    end
    pair_first = first;
    pair_second = second;
  endtask

  // Bus-level cases that start no transfer
  task automatic idle_request(input logic [11:0] address, input logic [1:0] trans, input bit selected,
                              input int cycles);
    @(posedge hdrive);
    hsel = selected;
    haddr = address;
    htrans = trans;
    hwrite = 1;
    hsize = 3'd2;
    repeat (cycles) @(posedge hdrive);
    hwdata = 32'hFFFF_FFFF;
    hsel = 0;
    htrans = IDLE;
  endtask

  task automatic set_stall(input bit stall);
    other_stall = stall;
  endtask

endmodule
