# Placement of mtu
source flow/load.tcl
read_db $build/2_pdn.odb
set_parasitics
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Every endpoint constrained before anything is placed
check_constraints

# The root gates whose enables the repair stages hold to a larger setup
# uncertainty are found before anything is placed
puts "Root gates on $::env(ROOT_GATE_CLOCK): [llength [root_gate_enable_pins]]"

# Timing-driven placement in this OpenROAD rebuffers every driver at each of
# its timing iterations, which took over 20 minutes an iteration at 50,000
# cells, so it is a setting, and repair_timing after legalization does the
# work by default.
set placement_mode {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_mode -timing_driven
}
global_placement {*}$placement_mode -routability_driven -density $::env(PLACE_DENSITY)

# Port gates on their own net. Outputs are gated by the core run level,
# which is also every unit's synchronous reset. Left on that net, the gates
# at the far edges hang at the end of its large repair tree and miss the
# output budget. Each wide net in the last few logic levels before an output
# (wide counted through synthesis buffers) therefore reaches those gates
# through a buffer of its own, fed from the net's source.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_master {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc source_net {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [buffer_master $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

proc tree_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_master $inst]} {
      incr loads [tree_loads [[$inst findITerm Y] getNet]]
    } else {
      incr loads
    }
  }
  return $loads
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# Core run level at the core's centre. It gates valid and ready outputs on
# all four edges, and from the synchronizer beside the clock root at the
# south the north edge missed its output budget by 70 ps. Its driver and
# the cone behind it, back to and through the reset synchronizer's flops,
# move to the centre, and legalization places them there.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_cells {}
set pending [list [net_driver [$block findNet $::env(PLACE_CENTRE_NET)]]]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$inst eq "" || [lsearch -exact $centre_cells $inst] >= 0} {
    continue
  }
  if {[sequential $inst] && ![string match $::env(PLACE_CENTRE_FLOPS) [$inst getName]]} {
    continue
  }
  lappend centre_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend pending [net_driver [$iterm getNet]]
    }
  }
}
foreach inst $centre_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
puts "Centre: [llength $centre_cells] cells of $::env(PLACE_CENTRE_NET): [lmap inst $centre_cells {$inst getName}]"
if {[llength $centre_cells] < 3 || [llength $centre_cells] > 12} {
  error "Centre: expected the run level's gate and its synchronizer, found [llength $centre_cells] cells"
}

set port_gates [dict create]
set port_cells_0 [dict create]
set port_cells_1 [dict create]
set wide [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set level [list [$bterm getNet]]
  for {set depth 0} {$depth < $::env(PLACE_PORT_GATE_DEPTH)} {incr depth} {
    set next {}
    foreach net $level {
      set driver [net_driver $net]
      if {$driver eq "" || [sequential $driver]} {
        continue
      }
      if {$depth <= 1} {
        dict lappend port_cells_$depth $driver $bterm
      }
      foreach input [$driver getITerms] {
        set net_in [$input getNet]
        if {![$input isInputSignal] || $net_in eq "NULL"} {
          continue
        }
        set source [source_net $net_in]
        if {![dict exists $wide $source]} {
          dict set wide $source [expr {[tree_loads $source] > $::env(PLACE_PORT_GATE_FANOUT)}]
        }
        if {[dict get $wide $source]} {
          dict set port_gates $source $input 1
        } else {
          lappend next $net_in
        }
      }
    }
    set level [lsort -unique $next]
  }
}

# The last gate before each output, and a gate of the run level just ahead
# of it, go beside the port, so that the run level and the unit's valid meet
# there rather than inside the unit
set die [$block getDieArea]
set port_cells $port_cells_0
dict for {source input_set} $port_gates {
  foreach input [dict keys $input_set] {
    set inst [$input getInst]
    if {[dict exists $port_cells_1 $inst] && ![dict exists $port_cells $inst]} {
      dict set port_cells $inst [dict get $port_cells_1 $inst]
    }
  }
}
foreach {cell bterms} $port_cells {
  set x 0
  set y 0
  foreach bterm $bterms {
    set box [$bterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {min(max($x / [llength $bterms], [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
  set y [expr {min(max($y / [llength $bterms], [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
  $cell setLocation $x $y
}
puts "Port gates: [dict size $port_cells] output drivers moved beside their ports"

# One buffer for each wide source and die edge, amid its gates on that edge
proc nearest_edge {inst die} {
  lassign [$inst getLocation] x y
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
              [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  return [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
}

set index 0
dict for {source input_set} $port_gates {
  set groups [dict create]
  foreach input [dict keys $input_set] {
    dict lappend groups [nearest_edge [$input getInst] $die] $input
  }
  dict for {edge inputs} $groups {
    set x 0
    set y 0
    set pins {}
    foreach input $inputs {
      lassign [[$input getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      lappend pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $inputs]}]] \
                    [ord::dbu_to_microns [expr {$y / [llength $inputs]}]]]
    insert_buffer -buffer_cell $::env(PLACE_OUTPUT_BUFFER) -net [get_nets [$source getName]] \
      -load_pins $pins -load_pins_on_diff_nets -location $location \
      -buffer_name port_gate_buffer_$index -net_name port_gate_$index
    puts "Port gates: [llength $pins] inputs from [$source getName] on the $edge edge moved to port_gate_$index"
    incr index
  }
}

# Ties next to their loads
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# A buffer at every port, on outputs one strong enough for the 10 fF load at
# 60 ps, which the resizer left short. scan_en and test_mode are constant in
# both modes, and the resizer leaves a constant net alone, so their case
# analysis is lifted while repairing and both are buffered like any other
# net. The fanout limit only makes the resizer build trees on wide nets
# instead of chains.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(PLACE_OUTPUT_BUFFER)
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement

# Timing repair moves and resizes cells, so the electrical repair runs again
estimate_parasitics -placement
root_gate_margin $::env(ROOT_GATE_PLACE_MARGIN)
repair_timing -setup
root_gate_margin_off
repair_design

# Output buffers far from their pins
# The pr_* pins face the bank 3 payload macro, so their buffers stand about
# 19 um in, and the wire over the macro left run Q's weakest port at 62.9 ps
set far_outputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  set pin [$port getBBox]
  foreach iterm [[$port getNet] getITerms] {
    set cell [$iterm getInst]
    set box [$cell getBBox]
    set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / 1000.0}]
    if {[$iterm isOutputSignal] && [[$cell getMaster] getName] eq $::env(PLACE_OUTPUT_BUFFER)
        && $distance > $::env(PLACE_OUTPUT_FAR_DISTANCE)} {
      replace_cell [get_cells [$cell getName]] $::env(PLACE_OUTPUT_FAR_BUFFER)
      incr far_outputs
    }
  }
}
puts "Output buffers over $::env(PLACE_OUTPUT_FAR_DISTANCE) um from their pins: $far_outputs to $::env(PLACE_OUTPUT_FAR_BUFFER)"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/3_place.odb
write_def $build/3_place.def

# Timing at the slow corner, ideal clocks
utl::redirectFileBegin $reports/place_area.rpt
report_design_area
utl::redirectFileEnd
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/place_hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Worst and total slack by path group
set handle [open $reports/place_groups.rpt w]
puts $handle [format "%-16s %10s %12s %10s" group wns_ps tns_ps failing]
foreach group [sta::path_group_names] {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1] {
    set worst [sta::time_sta_ui [$path_end slack]]
  }
  if {$worst eq ""} {
    continue
  }
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -path_group [list $group] \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
    incr failing
  }
  puts $handle [format "%-16s %10.1f %12.1f %10d" $group $worst $total $failing]
}
close $handle
puts [exec cat $reports/place_groups.rpt]
