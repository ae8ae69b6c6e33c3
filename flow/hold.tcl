# Hold repair of mtu at the fast corner, with the slow corner loaded beside it
# so that no hold buffer is put on a path that it would make miss setup at SS.
# The derates are the fast role's: the slow corner's setup is read with 1.05
# on late cell delays instead of 1.1235, which -setup_margin makes up for.
source flow/load.tcl
read_db $build/4_cts.odb
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/4_hold.odb

report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_electrical.rpt
