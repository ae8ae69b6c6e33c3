# Hold repair of mtu with the slow and the fast corner loaded, so that no
# hold buffer is put on a path that it would make miss setup at SS. It runs
# twice (HOLD_INPUT to HOLD_OUTPUT). With the fast role's derates, the slow
# corner's setup is read with 1.05 on late cell delays instead of 1.1235,
# which -setup_margin makes up for. The second session takes the slow role:
# with its derates, input ports missed hold at SS by up to 6 ps on run H
# (scan_in[1], l2_cpl_error), since the clock insertion at SS, about 380 ps,
# takes the larger late derate on the capture side.
source flow/load.tcl
source flow/clock_padding.tcl
read_db $build/$::env(HOLD_INPUT).odb
set_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
pad_clock_tree
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/$::env(HOLD_OUTPUT).odb

report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -format end > $reports/$::env(HOLD_OUTPUT)_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(HOLD_OUTPUT)_electrical.rpt
