// AHB-Lite subordinate, the hclk half of the register block. ID answers at
// once. An access to any other register holds hreadyout low while a four-phase
// handshake takes it to the core half, and completes when the acknowledge comes
// back. While the core half is closed (in reset, or just out of it) such an
// access ends with an ERROR, so the bus never waits on a core in reset.
// fabric_run is hresetn taken at the last rising edge of hclk, so the port is
// in reset from the first edge at which hresetn is low and takes a transfer
// at the first edge after the one at which it is high again.
module mtu_registers_ahb (
  input  logic        hclk,
  input  logic        hclk_gated,
  input  logic        fabric_reset,
  input  logic        fabric_run,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only htrans[1] tells a transfer from IDLE or BUSY, and no register has a
  // writable bit above bit 7
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  input  logic        core_open,
  output logic        core_open_seen,
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [7:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        irq_pending,
  output logic        clock_enable
);

  localparam logic [31:0] BLOCK_ID = 32'h4D54_5531;
  localparam logic [3:0]  LAST_INDEX = 4'd9;

  logic        core_open_synced;
  logic        acknowledge_synced;
  logic        irq_synced;

  logic        transfer;
  logic        address_mapped;
  logic        core_register;
  logic        reject;
  logic        id_access;
  logic        core_access;

  logic        hreadyout_reg;
  logic        hresp_reg;
  logic [31:0] hrdata_reg;
  logic        access_pending;
  logic        access_requested;
  logic        write_first;
  logic [7:0]  write_data;
  logic [3:0]  transfer_index;
  logic        transfer_write;
  logic        complete;
  logic        abandon;
  logic        request_next;

  // Crossings from the core half
  mtu_sync u_core_open_sync (
    .clk      (hclk),
    .data_in  (core_open),
    .data_out (core_open_synced)
  );

  mtu_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  mtu_sync u_irq_sync (
    .clk      (hclk),
    .data_in  (irq_pending),
    .data_out (irq_synced)
  );

  // Address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign address_mapped = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[11:6] == 6'd0) & (haddr[5:2] <= LAST_INDEX);
  assign core_register = haddr[5:2] != 4'd0;
  assign reject = ~address_mapped | (core_register & ~core_open_synced);
  assign id_access = transfer & ~reject & ~core_register;
  assign core_access = transfer & ~reject & core_register;

  // Data phase
  // An access completes on its own acknowledge only. After a fabric reset the
  // request of an older access may still be up, and that one is let finish.
  assign complete = access_requested & acknowledge_synced & core_open_synced;
  assign abandon = access_pending & ~core_open_synced;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
      hrdata_reg <= '0;
      access_pending <= 1'b0;
      write_first <= 1'b0;
    end else begin
      hreadyout_reg <= ~(transfer & (reject | core_register)) & ~(access_pending & ~complete);
      hresp_reg <= (transfer & reject) | abandon | (hresp_reg & ~hreadyout_reg);
      hrdata_reg <= (id_access ? BLOCK_ID : 32'd0) | (complete ? read_data : 32'd0);
      access_pending <= core_access | (access_pending & core_open_synced & ~complete);
      write_first <= core_access & hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (core_access) begin
      transfer_index <= haddr[5:2];
      transfer_write <= hwrite;
    end
  end

  // Write data
  // hwdata is taken once, at the end of the first cycle of a write's data
  // phase, and a write raises its request no earlier than the next edge, on a
  // run level that was high at the edge that took the data. A master in reset
  // may drive any hwdata, so a write that the fabric reset cuts before its
  // data is taken is dropped, and one cut later carries the data written.
  always_ff @(posedge hclk_gated) begin
    if (write_first) begin
      write_data <= hwdata[7:0];
    end
  end

  // Handshake request
  // The request is not cleared by the fabric reset. It stays up until the core
  // half answers or closes, so a started write is done once or not at all.
  assign request_next = core_open_synced & ~acknowledge_synced
                      & (request | (access_pending & ~write_first & fabric_run));

  always_ff @(posedge hclk_gated) begin
    request <= request_next;
    if (fabric_reset) begin
      access_requested <= 1'b0;
    end else begin
      access_requested <= access_pending & request_next & (access_requested | ~request);
    end
  end

  // Held for the core while the request is up
  always_ff @(posedge hclk_gated) begin
    if (access_pending & ~request) begin
      request_index <= transfer_index;
      request_write <= transfer_write;
      request_data <= write_data;
    end
  end

  assign clock_enable = access_pending | request;

  // Returned to the core half, which opens only once this side has seen it
  // closed and has dropped its request. Its fall is launched an edge after the
  // request falls, so the core sees the request go before it opens. It is held
  // high in fabric reset, so a closed core half waits until this side is out
  // of reset and has seen it closed.
  always_ff @(posedge hclk) begin
    core_open_seen <= core_open_synced | request | fabric_reset;
  end

  // Port outputs
  assign hreadyout = hreadyout_reg | fabric_reset;
  assign hresp = hresp_reg & fabric_run;
  assign hrdata = hrdata_reg & {32{fabric_run}};
  assign irq = irq_synced & fabric_run;

endmodule
