# Clock-domain crossings and asynchronous resets

# clk and hclk are asynchronous. Every crossing is a four-phase handshake or a
# two-flop synchronizer, so the path only has to settle within one core period
# and the hold check between the two clocks means nothing.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The same bound from hclk into clk, for the handshake request with its index,
# write flag and data, for core_open_seen, and for hresetn into the core half's
# synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n and hresetn are asynchronous inputs, bounded to one core period.
# rst_n passes a two-flop synchronizer into clk, and hresetn one into clk in
# the core half of the register block. Neither needs a hold check. hresetn
# also reaches the flop that gives the hclk half its run level. The fabric
# releases hresetn synchronously to hclk, so that path keeps its hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_registers.u_core.u_fabric_port_sync.sync_stage1_reg]
