// Descriptor intake. Accepted descriptors wait in a 512-entry queue held in two
// single-port macros, even entries in one and odd entries in the other, so a
// write and a read go on in one cycle whenever they fall on different macros.
// The head of the queue is read, given the scoreboard slot on offer, parked in
// the scoreboard and split into a vertex-block fetch and an index-block fetch.
module mtu_intake
import mtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_gated,
  input  logic                  reset,
  input  logic                  run,
  input  logic                  test_mode,
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,
  input  logic                  hold_descriptors,
  input  logic                  slot_available,
  input  logic [SLOT_BITS-1:0]  slot_id,
  output logic                  park_valid,
  output logic [PARK_BITS-1:0]  park_word,
  output logic                  vertex_fetch_valid,
  input  logic                  vertex_fetch_ready,
  output logic [FETCH_BITS-1:0] vertex_fetch_data,
  output logic                  index_fetch_valid,
  input  logic                  index_fetch_ready,
  output logic [FETCH_BITS-1:0] index_fetch_data,
  output logic                  intake_empty,
  output logic                  clock_enable
);

  localparam int QUEUE_ENTRIES = 512;
  localparam int POINTER_BITS  = 9;
  localparam int COUNT_BITS    = 10;

  // Port handshake
  logic         desc_wake;
  logic         ready_register;
  logic         handshake;

  // Input register
  logic         input_valid;
  logic [127:0] input_data;

  // Queue pointers and fill
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   stored_written;
  logic                    queue_empty;
  logic                    read_issue;
  logic                    read_pending;

  // Queue macros
  logic         even_write;
  logic         odd_write;
  logic         even_read;
  logic         odd_read;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [127:0] queue_data;

  // Allocation and fetch registers
  logic vertex_free;
  logic index_free;
  logic allocate;
  logic busy;
  logic room;

  // Fetch words, split round their constant kind bit
  logic [SLOT_BITS-1:0]            vertex_fetch_slot;
  logic [SLOT_BITS-1:0]            index_fetch_slot;
  logic [FETCH_BITS-SLOT_BITS-2:0] vertex_fetch_block;
  logic [FETCH_BITS-SLOT_BITS-2:0] index_fetch_block;

  // A descriptor offered while the gate is closed is seen on the free-running
  // clock first, and that flop opens the gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_wake <= 1'b0;
    end else begin
      desc_wake <= desc_valid;
    end
  end

  assign desc_ready = ready_register & run;
  assign handshake  = desc_valid & desc_ready;

  // Input register
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= handshake;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (handshake) begin
      input_data <= desc_data;
    end
  end

  // Queue access
  // The write always goes ahead in the cycle after the handshake, and a read of
  // the same macro waits a cycle, so the input register is free every cycle.
  assign queue_empty = (stored == COUNT_BITS'(park_valid));
  assign read_issue  = ~read_pending & ~queue_empty & ~(input_valid & (write_pointer[0] == read_pointer[0]));

  assign even_write   = input_valid & ~write_pointer[0];
  assign odd_write    = input_valid & write_pointer[0];
  assign even_read    = read_issue & ~read_pointer[0];
  assign odd_read     = read_issue & read_pointer[0];
  assign even_address = even_write ? write_pointer[POINTER_BITS-1:1] : read_pointer[POINTER_BITS-1:1];
  assign odd_address  = odd_write ? write_pointer[POINTER_BITS-1:1] : read_pointer[POINTER_BITS-1:1];

  mtu_sram_256x128 u_queue_even (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (even_write | even_read),
    .write      (even_write),
    .address    (even_address),
    .write_data (input_data),
    .read_data  (even_data)
  );

  mtu_sram_256x128 u_queue_odd (
    .clk        (clk_gated),
    .test_mode  (test_mode),
    .enable     (odd_write | odd_read),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (input_data),
    .read_data  (odd_data)
  );

  // The read pointer moves only on allocation, so it still selects the macro
  // that was read.
  assign queue_data = read_pointer[0] ? odd_data : even_data;

  // Allocation
  // A read whose head cannot be allocated is dropped and issued again, since
  // the macro output is valid for one cycle only.
  assign vertex_free = ~vertex_fetch_valid | vertex_fetch_ready;
  assign index_free  = ~index_fetch_valid | index_fetch_ready;
  assign allocate    = read_pending & slot_available & vertex_free & index_free;

  // The fetch readies arrive late, so the fill count drops a cycle after the
  // allocation, on the park flag, and the queue is empty when the two match.
  assign stored_written = stored + COUNT_BITS'(input_valid);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(input_valid);
      stored        <= stored_written - COUNT_BITS'(park_valid);
      read_pending  <= read_issue;
      if (allocate) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // Fetch and park registers
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      vertex_fetch_valid <= 1'b0;
      index_fetch_valid  <= 1'b0;
      park_valid         <= 1'b0;
    end else begin
      vertex_fetch_valid <= allocate | ~vertex_free;
      index_fetch_valid  <= allocate | ~index_free;
      park_valid         <= allocate;
    end
  end

  // The park word holds until the next allocation, at least two cycles, and the
  // scoreboard relies on that when it writes the word a cycle late.
  // The kind bit of each fetch is a constant beside the registers, because
  // these registers have no reset and a constant 1 in one of them reads as a
  // register that differs from the RTL before the first allocation.
  always_ff @(posedge clk_gated) begin
    if (allocate) begin
      vertex_fetch_slot  <= slot_id;
      vertex_fetch_block <= {queue_data[35:0], queue_data[41:36], queue_data[45:42]};
      index_fetch_slot   <= slot_id;
      index_fetch_block  <= {queue_data[81:46], queue_data[87:82], queue_data[91:88]};
      park_word          <= {queue_data[127:92], queue_data[91:82], queue_data[45:0]};
    end
  end

  assign vertex_fetch_data = {vertex_fetch_slot, 1'b0, vertex_fetch_block};
  assign index_fetch_data = {index_fetch_slot, 1'b1, index_fetch_block};

  // Ready and empty
  // The ready holds the gate open itself, so no handshake meets a closed gate.
  // It drops after each handshake, because writes in every cycle would take the
  // macros in turn and lock the reads out.
  assign busy = input_valid | ~queue_empty | vertex_fetch_valid | index_fetch_valid;
  assign room = stored_written < COUNT_BITS'(QUEUE_ENTRIES);

  always_ff @(posedge clk_gated) begin
    if (reset) begin
      ready_register <= 1'b0;
      intake_empty   <= 1'b1;
    end else begin
      ready_register <= ~hold_descriptors & ~handshake & (desc_wake | busy) & room;
      intake_empty   <= ~handshake & ~input_valid & queue_empty & vertex_free & index_free;
    end
  end

  assign clock_enable = desc_wake | ready_register | busy;

endmodule
