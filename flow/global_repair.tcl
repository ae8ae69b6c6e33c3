# Slew repair of mtu on the global routes, after the setup repair
source flow/load.tcl
source flow/clock_padding.tcl
read_db $build/5_global.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach entry $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
pad_clock_tree

# The setup repair of the global route stage removes buffers and reroutes
# nets, which left 113 slew misses on run K's global routes. The routes are
# not kept in the database, so they are made again first.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/global_repair_electrical_before.rpt

# The new routes differ from the old ones, so setup is repaired again, with
# the slew buffers kept. ROUTE_REPAIR_ROUNDS and ROUTE_REPAIR_SLEW_MARGIN
# repeat the repair with a margin on the slew limit (run L).
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -max_utilization $::env(ROUTE_MAX_UTILIZATION)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffer_removal
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_global_repair_$round.rpt
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $reports/global_repair_electrical_$round.rpt
}
check_placement -verbose

write_guides $build/5_route.guide
write_db $build/5_global_repair.odb

# The estimates as a SPEF, to set against the extraction after routing
# (scripts/correlate_parasitics.py)
estimate_parasitics -global_routing -spef_file $build/5_global_repair.spef
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/global_repair_setup_end.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/global_repair_electrical.rpt
