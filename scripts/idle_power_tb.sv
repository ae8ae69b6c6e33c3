`timescale 1ns/1ps
// The testbench around a netlist, with activity counted from time 0 up to +dump_to_ns
module idle_power_tb;

  real   dump_to_ns = 0.0;
  string dump_file = "activity.saif";

  mtu_tb bench ();

  // SAIF toggles are counted from $dumpvars on, and $dumpoff is ignored in
  // this simulator, so every dump starts at time 0 and ends the run. A
  // window is the difference of two such dumps.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    if ($value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns * 1ns);
      $display("DUMP END %0.1f", $realtime);
      $finish;
    end
  end

endmodule
