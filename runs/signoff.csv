name,figure,value
mtu,bench_hit_latency_edges,6
mtu,bench_idle_from_ns,22600.6
mtu,bench_idle_to_ns,27044.6
mtu,bench_load_from_ns,2901.5
mtu,bench_load_to_ns,21104.1
mtu,bench_long_latency_meshlets_per_kcycle,500
mtu,bench_meshlets_per_kcycle,500
mtu,cell_area_um2,9848.7
mtu,core_area_um2,42158.4
mtu,die_area_um2,43999.4
mtu,excepted_endpoints,214
mtu,exceptions,11
mtu,hold_slack_ns,0.006517
mtu,max_delays_ns,1.111
mtu,period_ns,1.111
mtu,power_mw,106.475
mtu,setup_slack_ns,0.01586
mtu,synth_cells,50266
mtu,timed_endpoints,30651
mtu,wire_length_um,528574
