# Global routing of mtu, with setup repair at the slow corner
source flow/load.tcl
source flow/clock_padding.tcl
read_db $build/4_hold.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
pad_clock_tree

foreach entry $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, which must end without overflow
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format end > $reports/global_route_setup_end_before_repair.rpt

# Repair on the global routes. Wires read 30 to 50 ps slower here than on
# placement estimates, mostly on the long input and clock-gate enable paths.
# The test inputs' case analysis is lifted as in placement.

# Slew and capacitance get a margin first. On the extracted routes of the
# first full run, 842 pins at SS read over the 60 ps limit that the global
# route estimates had kept, most by up to a third. That pass uses placement
# parasitics, because on global-route parasitics every new buffer reroutes
# its nets at once and a margin took over half an hour; the nets it changes
# are routed once at the end.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_margin.rpt

estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt
check_placement -verbose

write_db $build/5_global.odb

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/global_route_setup_end.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
  > $reports/global_route_setup_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/global_route_electrical.rpt
