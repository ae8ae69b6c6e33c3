# Fill, supplies and the final views of mtu
source flow/load.tcl
read_db $build/$::env(FINAL_INPUT).odb

filler_placement $::env(FILL_MASTERS)
global_connect
check_placement -verbose
check_supplies $reports

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

set_parasitics
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_routed_constraints $::env(FLOW_SDC) $build/6_final.spef
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_setup_end.rpt
utl::redirectFileBegin $reports/final_area.rpt
report_design_area
utl::redirectFileEnd
