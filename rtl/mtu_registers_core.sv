// Core half of the register block, on the ungated clk. It answers each
// request of the four-phase handshake once, holds the control values and
// counters, and runs the context change: hold the descriptors, wait until every
// accepted meshlet has launched, switch the context, invalidate, and resume.
// After every core reset it stays closed to requests until the fabric half has
// seen it closed, so a request raised just before the reset is never taken.
// While hresetn is low a closed core half stays closed: until the fabric reset
// has reached the fabric half's flops, their answer may be a power-up value.
module mtu_registers_core (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        hresetn,
  output logic        core_open,
  input  logic        core_open_seen,
  input  logic        request,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [7:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        irq_pending,
  output logic [7:0]  context_id,
  output logic        hold_descriptors,
  output logic        invalidate_request,
  input  logic        invalidate_done,
  input  logic        sweep_busy,
  input  logic        intake_empty,
  input  logic        scoreboard_empty,
  input  logic        event_launch,
  input  logic        event_launch_fault,
  input  logic        event_launch_error,
  input  logic [1:0]  event_miss,
  input  logic        event_walk
);

  localparam logic [3:0] INDEX_STATUS       = 4'd1;
  localparam logic [3:0] INDEX_CONTEXT      = 4'd2;
  localparam logic [3:0] INDEX_INVALIDATE   = 4'd3;
  localparam logic [3:0] INDEX_IRQ_STATUS   = 4'd4;
  localparam logic [3:0] INDEX_IRQ_ENABLE   = 4'd5;
  localparam logic [3:0] INDEX_LAUNCH_COUNT = 4'd6;
  localparam logic [3:0] INDEX_MISS_COUNT   = 4'd7;
  localparam logic [3:0] INDEX_WALK_COUNT   = 4'd8;
  localparam logic [3:0] INDEX_FAULT_COUNT  = 4'd9;

  logic        core_open_seen_synced;
  logic        hresetn_synced;
  logic        request_synced;
  logic        request_seen;
  logic        command_start;
  logic        command_valid;
  logic [3:0]  command_index;
  logic        command_write;
  logic [7:0]  command_data;

  logic        write_strobe;
  logic        control_busy;
  logic        context_write;
  logic        invalidate_write;
  logic        irq_status_write;
  logic        irq_enable_write;

  logic [7:0]  pending_context;
  logic        invalidation_active;
  logic [1:0]  drain_delay;
  logic        drain_done;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [31:0] launch_count;
  logic [31:0] miss_count;
  logic [31:0] walk_count;
  logic [31:0] fault_count;
  logic [31:0] status_value;
  logic [31:0] read_value;

  // Handshake
  mtu_sync u_fabric_port_sync (
    .clk      (clk),
    .data_in  (hresetn),
    .data_out (hresetn_synced)
  );

  mtu_sync u_open_seen_sync (
    .clk      (clk),
    .data_in  (core_open_seen),
    .data_out (core_open_seen_synced)
  );

  mtu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request still up when we open is taken as seen, so only a request
  // raised after the fabric half saw us open can start a command.
  assign command_start = request_synced & ~request_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_open <= 1'b0;
      request_seen <= 1'b1;
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_open <= core_open | (~core_open_seen_synced & hresetn_synced);
      request_seen <= request_synced | ~core_open;
      command_valid <= command_start;
      acknowledge <= command_valid | (acknowledge & request_synced);
    end
  end

  // Command capture
  always_ff @(posedge clk) begin
    if (command_start) begin
      command_index <= request_index;
      command_write <= request_write;
      command_data <= request_data;
    end
  end

  // Register writes
  assign write_strobe = command_valid & command_write;
  assign control_busy = hold_descriptors | invalidation_active;
  assign context_write = write_strobe & (command_index == INDEX_CONTEXT) & ~control_busy;
  assign invalidate_write = write_strobe & (command_index == INDEX_INVALIDATE) & command_data[0] & ~control_busy;
  assign irq_status_write = write_strobe & (command_index == INDEX_IRQ_STATUS);
  assign irq_enable_write = write_strobe & (command_index == INDEX_IRQ_ENABLE);

  // Context change
  // The empty flags count only from the third cycle of the hold. The intake
  // can still take a descriptor at the end of the first cycle, and its empty
  // flag may be one register behind.
  assign drain_done = hold_descriptors & drain_delay[1] & ~invalidation_active & intake_empty & scoreboard_empty;

  // Interrupts
  assign irq_set = {event_launch_error, event_launch_fault, invalidate_done & hold_descriptors, invalidate_done & ~hold_descriptors};
  assign irq_clear = irq_status_write ? command_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      context_id <= '0;
      hold_descriptors <= 1'b0;
      invalidation_active <= 1'b0;
      invalidate_request <= 1'b0;
      drain_delay <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq_pending <= 1'b0;
      launch_count <= '0;
      miss_count <= '0;
      walk_count <= '0;
      fault_count <= '0;
    end else begin
      if (drain_done) begin
        context_id <= pending_context;
      end
      hold_descriptors <= context_write | (hold_descriptors & ~invalidate_done);
      invalidation_active <= invalidate_write | drain_done | (invalidation_active & ~invalidate_done);
      invalidate_request <= invalidate_write | drain_done;
      drain_delay <= {drain_delay[0] & hold_descriptors, hold_descriptors};
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (irq_enable_write) begin
        irq_enable <= command_data[3:0];
      end
      irq_pending <= |(irq_status & irq_enable);
      launch_count <= launch_count + {31'd0, event_launch};
      miss_count <= miss_count + {30'd0, event_miss};
      walk_count <= walk_count + {31'd0, event_walk};
      fault_count <= fault_count + {31'd0, event_launch_fault | event_launch_error};
    end
  end

  always_ff @(posedge clk) begin
    if (context_write) begin
      pending_context <= command_data[7:0];
    end
  end

  // Register reads
  assign status_value = {28'd0, intake_empty & scoreboard_empty, hold_descriptors, invalidation_active, sweep_busy};

  assign read_value = ({32{command_index == INDEX_STATUS}} & status_value)
                    | ({32{command_index == INDEX_CONTEXT}} & {24'd0, context_id})
                    | ({32{command_index == INDEX_INVALIDATE}} & {31'd0, invalidation_active})
                    | ({32{command_index == INDEX_IRQ_STATUS}} & {28'd0, irq_status})
                    | ({32{command_index == INDEX_IRQ_ENABLE}} & {28'd0, irq_enable})
                    | ({32{command_index == INDEX_LAUNCH_COUNT}} & launch_count)
                    | ({32{command_index == INDEX_MISS_COUNT}} & miss_count)
                    | ({32{command_index == INDEX_WALK_COUNT}} & walk_count)
                    | ({32{command_index == INDEX_FAULT_COUNT}} & fault_count);

  always_ff @(posedge clk) begin
    if (command_valid) begin
      read_data <= read_value;
    end
  end

endmodule
