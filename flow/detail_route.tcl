# Detailed routing of mtu on the global routes, then, in the same session,
# ROUTE_ECO passes of a repair on extracted parasitics and a detailed route
#
# Each repair mends the slew misses that the detailed router's detours make,
# the setup misses under ROUTE_ECO_SETUP_MARGIN (ps) and the hold misses of
# the extracted routes. The block is extracted in a session of its own and
# read back from SPEF, since OpenSTA keeps the extractor's own networks from
# before any change. Slew is repaired with ROUTE_ECO_SLEW_MARGIN (%), setup
# and hold at SS and FF with the slow role's derates, and only the new and
# resized cells are legalized. This router lays every net again in a later detailed route
# (run N), but from the same guides. In a fresh session it could not use the
# routes it read back (runs B and H2, flow/eco.tcl).
set ::env(FLOW_CORNERS) "slow fast"
source flow/load.tcl
read_db $build/5_global_repair.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach entry $::env(ROUTE_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# Pins over the slew or capacitance limit at the loaded corners
proc count_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match {*(VIOLATED)*} $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

# The routed database is extracted in a session of its own (flow/extract.tcl)
# and read back here, so that this session's wires stay as routed
proc read_extraction {odb spef} {
  write_db $odb
  set ::env(EXTRACT_INPUT) $odb
  set ::env(EXTRACT_OUTPUT) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log $::build/logs/[file rootname [file tail $spef]]_extract.log flow/extract.tcl >@ stdout 2>@ stderr
  read_spef_corners $spef
}

if {$::env(ROUTE_ECO)} {
  set_parasitics
  set_dont_use $dont_use
  set block [ord::get_db_block]
  source flow/eco_cells.tcl

  # The repair sizes its buffers on its own Steiner wires, with the signal
  # wire RC scaled to what the crowded bands extract
  set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set found [regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $platform_rc] -> \
    resistance capacitance]
  close $platform_rc
  if {!$found} {
    error "no signal wire RC in the platform's setRC.tcl"
  }
  lassign $::env(ROUTE_ECO_WIRE_SCALE) capacitance_scale resistance_scale
  set_wire_rc -signal -resistance [expr {$resistance * $resistance_scale}] \
    -capacitance [expr {$capacitance * $capacitance_scale}]

  # ROUTE_ECO passes of repair and detailed route
  set routed 5_route_first
  for {set pass 1} {$pass <= $::env(ROUTE_ECO)} {incr pass} {
    read_extraction $build/$routed.odb $build/$routed.spef
    if {$pass == 1} {
      # The SDC chooses its reference register on the loaded extraction
      # (read_routed_constraints in flow/load.tcl)
      set ::clock_tree_built 1
      read_constraints $::env(FLOW_SDC)
      read_spef_corners $build/$routed.spef
      root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)
    }
    report_worst_slack -max
    report_worst_slack -min
    puts "Route ECO: [count_violators $reports/route_electrical_$routed.rpt] slew and capacitance misses before pass $pass"

    set before [cell_snapshot $block]
    global_route -start_incremental
    # The test inputs' case analysis is lifted as in placement, so that their
    # nets are repaired too
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN)
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # No pin swaps, clones or removed buffers: each changes the nets of a cell
    # that keeps its place and master, whose wires unroute_changed keeps
    repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -skip_buffer_removal \
      -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    legalize_changed $block $before
    puts "Route ECO: [unroute_changed $block $before] nets to route again"
    global_route -end_incremental -congestion_report_file $reports/route_eco_congestion_$pass.rpt
    detailed_route -output_drc $reports/route_eco_drc_$pass.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -verbose 1
    set routed 5_route_pass$pass
  }

  # read_extraction writes the database
  read_extraction $build/5_route.odb $build/5_route.spef
  report_worst_slack -max
  report_worst_slack -min
  puts "Route ECO: [count_violators $reports/route_electrical.rpt] slew and capacitance misses after"
} else {
  write_db $build/5_route.odb
}
check_antennas -report_file $reports/route_antennas.rpt
