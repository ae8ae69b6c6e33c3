# Timing ECO on the routed database of mtu: repair on extracted parasitics,
# then route the nets again (ECO_REROUTE)
#
# Both the slow and the fast corner are loaded in every round, so that a
# setup or slew repair at SS sees hold at FF and the reverse. The derates
# are those of the round's SIGNOFF_ROLE: early delays take the same derates
# in both roles, and the slow role's late cell derate (1.1235 for 1.05) on
# the fast corner's capture clocks makes hold there pessimistic, not
# optimistic.
set ::env(FLOW_CORNERS) "slow fast"
source flow/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_parasitics
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach entry $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read back from SPEF. On the extractor's own networks OpenSTA found 8 slew
# misses where the same parasitics read from a file give 842, and after
# routing it kept the figures from before the routing (run H: +5.06 ps of
# setup where sign-off read -8.7 ps; read back, -8.71 ps).
proc read_back {spef} {
  write_spef $spef
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
}
write_spef $build/$::env(ECO_INPUT).spef
read_routed_constraints $::env(FLOW_SDC) $build/$::env(ECO_INPUT).spef
root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)
report_tns
report_wns
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators > $reports/eco_$::env(ECO_REPAIR)_electrical_before.rpt

# Cells as they stand, to find what the repair touched
source flow/eco_cells.tcl
set before [cell_snapshot $block]

global_route -start_incremental
# Slew is repaired with the setup round. The test inputs' case analysis is
# lifted as in placement, so that their nets are buffered too.
switch -- $::env(ECO_REPAIR) {
  setup {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    # The first run of the synthesis of 4b4e2e8 (run E) missed hold by
    # 10.5 ps at SS from scan_in[10] and by 1.6 ps at FF between two scan
    # flops on extracted parasitics; the same round mends them
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  hold  { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) }
  default { error "ECO_REPAIR is $::env(ECO_REPAIR): give setup or hold" }
}
legalize_changed $block $before
# Every net on a new, moved or resized cell loses its wires and is routed again
set touched [unroute_changed $block $before]
puts "ECO: $touched nets to route again"

# With ECO_REROUTE = all, every signal net is routed again on the new
# global routes. With the untouched wires kept (touched), the detailed
# router of this installation does not converge: on run B, with a guide for
# every net from the first global route, the track assignment laid new
# wires for every net over the kept ones (862,237 violations during the
# first iteration); on a second round on run H (H2) with the guides of the
# kept nets cleared, it routed only the 2,526 touched nets' guides but
# still read 2.4 million violations at the end of the first iteration,
# reported 252 kept nets as disconnected (checkConnectivity) and crashed.
# Kept wires read back from the database are not usable to it here.
if {$::env(ECO_REROUTE) eq "all"} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "ECO: wires of all $count routed signal nets removed, routed again"
} elseif {$::env(ECO_REROUTE) ne "touched"} {
  error "ECO_REROUTE is $::env(ECO_REROUTE): give all or touched"
}
global_route -end_incremental -congestion_report_file $reports/eco_$::env(ECO_REPAIR)_congestion.rpt
if {$touched || $::env(ECO_REROUTE) eq "all"} {
  detailed_route -output_drc $reports/eco_$::env(ECO_REPAIR)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
}
write_db $build/$::env(ECO_OUTPUT).odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_back $build/$::env(ECO_OUTPUT).spef
report_tns
report_wns
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_$::env(ECO_REPAIR)_setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_$::env(ECO_REPAIR)_hold_end.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_$::env(ECO_REPAIR)_electrical.rpt
