# Detailed routing of mtu on the global routes
source flow/load.tcl
read_db $build/5_global_repair.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
write_db $build/5_route.odb
check_antennas -report_file $reports/route_antennas.rpt
