# Detailed route of the non-leaf clock nets alone (scripts/clock_tree_alone.py),
# with the route stage's layers and adjustments, to tell the segments below M5
# that the router makes by itself from those that other nets push it into
read_db $::env(CLOCK_ALONE_IN)
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach entry $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
detailed_route -output_drc $::env(CLOCK_ALONE_OUT).drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_db $::env(CLOCK_ALONE_OUT)
