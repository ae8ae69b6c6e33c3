`timescale 1ns/1ps
// L2 side of the credit link: credits, read latency, completions, link-up rules
module mtu_tb_l2 (
  input  logic        sample,
  input  logic        drive,
  input  longint      cycle,
  input  logic        armed,

  input  logic        l2_link_up,
  input  logic        l2_req_valid,
  input  logic [63:0] l2_req_data,
  output logic        l2_req_credit,
  output logic        l2_cpl_valid,
  output logic [8:0]  l2_cpl_tag,
  output logic        l2_cpl_error,

  input  int          latency_min,
  input  int          latency_max,
  input  int          credit_delay_min,
  input  int          credit_delay_max,
  input  int          first_credit_delay,
  input  logic        in_order,
  input  logic        hold_credits,

  output int          outstanding,
  output int          requests_total
);

  localparam int CREDITS = 16;
  localparam int CREDIT_EARLIEST = 3;

  typedef struct packed {
    logic [8:0] tag;
    logic       error;
    longint     due;
  } read_t;

  typedef struct packed {
    longint sent;
    longint due;
  } credit_t;

  read_t       reads[$];
  credit_t     credit_due[$];
  bit          tag_busy[512];
  bit          bad_frame[logic [27:0]];
  bit          link_seen = 0;
  int          credits = 0;
  int          seed = 1;
  int unsigned random_state = 1;
  int          errors = 0;
  int          max_errors = 1;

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
    $display("BENCH FAIL %0.3f ns l2: %s", $realtime, message);
    errors++;
    if (errors >= max_errors) $finish;
  endfunction

  // Bad frames from the case's page table
  logic [87:0] pages [0:8191];
  string       test;

  initial begin
    for (int tag = 0; tag < 512; tag++) tag_busy[tag] = 0;
    void'($value$plusargs("errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    for (int line = 0; line < 8192; line++) pages[line] = '0;
    $readmemh({"tests/cases/", test, "/pages.hex"}, pages);
    for (int line = 1; line <= int'(pages[0]) && line < 8192; line++) begin
      if (pages[line][37]) bad_frame[pages[line][27:0]] = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0) random_state = 1;
  end

  assign outstanding = reads.size();

  initial begin
    requests_total = 0;
    l2_req_credit = 0;
    l2_cpl_valid = 0;
    l2_cpl_tag = '0;
    l2_cpl_error = 0;
  end

  // Requests, credits seen by the block, link state
  always @(posedge sample) begin
    logic [8:0] tag;
    if (armed && !l2_link_up && l2_req_valid) fail($sformatf("request %h while l2_link_up is low", l2_req_data));
    if (!armed || !l2_link_up) begin
      reads.delete();
      credit_due.delete();
      for (int index = 0; index < 512; index++) tag_busy[index] = 0;
      link_seen = 0;
      credits = 0;
    end else begin
      if (!link_seen) begin
        link_seen = 1;
        for (int index = 0; index < CREDITS; index++) credit_due.push_back('{sent: -1, due: cycle + first_credit_delay + index});
      end
      if (l2_req_valid) begin
        tag = l2_req_data[46:38];
        requests_total++;
        if (credits == 0) fail($sformatf("request %h sent without a credit", l2_req_data));
        else credits--;
        if (tag_busy[tag]) fail($sformatf("tag %h reused before its completion", tag));
        tag_busy[tag] = 1;
        reads.push_back('{tag: tag,
                          error: bad_frame.exists(l2_req_data[33:6]),
                          due: cycle + pick(latency_min, latency_max)});
        credit_due.push_back('{sent: cycle, due: cycle + pick(credit_delay_min, credit_delay_max)});
      end

      // Credit and completion driven last cycle are registered at this edge
      if (l2_req_credit) credits++;
      if (l2_cpl_valid) tag_busy[l2_cpl_tag] = 0;
    end
  end

  // Credits and completions, at most one of each per cycle. A request's
  // credit comes in cycle t + 3 at the earliest.
  always @(posedge drive) begin
    int chosen;
    int eligible;
    l2_req_credit = 0;
    l2_cpl_valid = 0;
    l2_cpl_tag = 9'(next_random());
    l2_cpl_error = next_random() % 2 == 0;
    if (link_seen && l2_link_up) begin
      chosen = -1;
      for (int index = 0; index < credit_due.size(); index++) begin
        if (credit_due[index].due <= cycle && (chosen < 0 || credit_due[index].due < credit_due[chosen].due)) chosen = index;
      end
      if (chosen >= 0 && !hold_credits) begin
        if (credit_due[chosen].sent >= 0 && cycle < credit_due[chosen].sent + CREDIT_EARLIEST) begin
          fail($sformatf("credit of the request in cycle %0d returned in cycle %0d, earlier than cycle %0d",
                         credit_due[chosen].sent, cycle, credit_due[chosen].sent + CREDIT_EARLIEST));
        end
        credit_due.delete(chosen);
        l2_req_credit = 1;
      end

      chosen = -1;
      if (in_order) begin
        if (reads.size() > 0 && reads[0].due <= cycle) chosen = 0;
      end else begin
        eligible = 0;
        for (int index = 0; index < reads.size(); index++) begin
          if (reads[index].due <= cycle) begin
            eligible++;
            if (next_random() % eligible == 0) chosen = index;
          end
        end
      end
      if (chosen >= 0) begin
        l2_cpl_valid = 1;
        l2_cpl_tag = reads[chosen].tag;
        l2_cpl_error = reads[chosen].error;
        reads.delete(chosen);
      end
    end
  end

endmodule
