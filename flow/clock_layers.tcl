# Clock layer repair: route the non-leaf clock nets again in the scratch copy
# of scripts/clock_layers_hold.py
#
# Every other net is special wiring there, so the router lays only the clock
# nets and moves nothing else, and M1 to M4 are blocked except near their
# pins. The scratch copy has no constraints, so the global router does not
# know these nets as clocks and takes the signal layers, on which the
# blockages leave it M5 to M7.
set work $::env(CLOCK_LAYER_WORK)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $work/held.def
set_thread_count $::env(THREADS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach entry $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $work/congestion.rpt

detailed_route -output_drc $work/drc.rpt -droute_end_iter $::env(CLOCK_LAYER_ITERATIONS) -verbose 1
write_db $work/routed.odb
