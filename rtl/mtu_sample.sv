// One flop into the destination clock, for a pin that is released
// synchronously to that clock
module mtu_sample (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1;

  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
  end

  assign data_out = sync_stage1;

endmodule
