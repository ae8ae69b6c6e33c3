# Threshold-voltage ECO on the routed database of mtu: no cell moves and no
# wire changes, only masters swapped for the SLVT flavour of the same cell.
#
# The kit's LVT, RVT and SLVT cells share their footprint and pin shapes, so
# the routes stay valid and only the GDS is written again. A routed ECO that
# adds cells has to route the whole block again here (see flow/eco.tcl),
# which makes about as many slew misses on new detours as it mends. This
# stage takes the drivers of slew misses, the leaf drivers of clock pins
# over VT_CLOCK_SLEW, and the cells of paths under
# VT_SETUP_MARGIN (ps) at SS to SLVT, and undoes any swap on a cell of a
# path that then misses hold at SS or FF. Both corners are loaded, with the
# slow role's derates, which make hold at FF pessimistic. Read back from
# SPEF, the extraction gave run H's sign-off setup figure to the picosecond
# and run I's within 2.1 ps (-3.0 against -5.0 ps).
set ::env(FLOW_CORNERS) "slow fast"
source flow/load.tcl
read_db $build/$::env(VT_INPUT).odb
set_parasitics
set block [ord::get_db_block]
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(VT_INPUT).spef
read_routed_constraints $::env(FLOW_SDC) $build/$::env(VT_INPUT).spef
root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)

set db [ord::get_db]

# The SLVT master with the same footprint and pins, or an empty string
proc slvt_twin {name} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
    return ""
  }
  set master [$db findMaster $name]
  set twin [$db findMaster ${stem}SL]
  if {$master eq "NULL" || $twin eq "NULL" || [$twin getWidth] != [$master getWidth]
      || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
      return ""
    }
  }
  return ${stem}SL
}

# Swaps go through the timing network (replace_cell), which changes the
# database's master as well
set swapped [dict create]
proc swap_to_slvt {cell reason} {
  global swapped
  set name [get_full_name $cell]
  if {[dict exists $swapped $name]} {
    return 0
  }
  set master [get_property $cell ref_name]
  set twin [slvt_twin $master]
  if {$twin eq ""} {
    return 0
  }
  dict set swapped $name [list $master $reason]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  return 1
}

proc cell_of_pin {pin} {
  return [get_cells -quiet -of_objects $pin]
}

# Pins over the slew limit at the loaded corners, from the checker's report
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc driver_cell {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return [cell_of_pin $pin]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return [cell_of_pin $other]
    }
  }
  return ""
}

report_worst_slack -max
report_worst_slack -min
set before [slew_violators $reports/eco_vt_slew_before.rpt]
puts "VT ECO: [llength $before] pins over the slew limit before"

# Slew: drivers of the pins over the limit, three rounds
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach pin [slew_violators $reports/eco_vt_slew_round$round.rpt] {
    set cell [driver_cell $pin]
    if {$cell ne ""} {
      incr count [swap_to_slvt $cell slew]
    }
  }
  puts "VT ECO: slew round $round, $count drivers to SLVT"
  if {!$count} {
    break
  }
}

# Clock: the leaf drivers of register clock pins over VT_CLOCK_SLEW (ps) at
# SS. Sign-off's 40 ps clock slew is read at TT; on run I one pin read
# 40.8 ps there and 50.4 ps at SS, the next 41.4 ps at SS.
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::env(VT_CLOCK_SLEW)} {
    set cell [driver_cell [get_full_name $pin]]
    if {$cell ne ""} {
      incr count [swap_to_slvt $cell clock]
    }
  }
}
puts "VT ECO: $count clock drivers to SLVT"

# Clock: the drivers of tree cell inputs over VT_TREE_SLEW (ps) at SS. The
# requirement's 40 ps holds on every clock net at every corner, and on run X
# sign-off's extraction read up to 55.9 ps at SS on the inputs of fifteen
# leaf buffers, where the TT figure at register pins that sign-off judges
# was 30.0 ps. The wire makes most of such a transition (an SLVT driver took
# that pin to 53.6 ps), so this mends the last picoseconds only; the clock
# tree stage moves the drivers (flow/tree_slew.tcl).
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$pin eq ""} {
      error "VT ECO: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$driver ne "" && $worst > $::env(VT_TREE_SLEW)} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$driver getName]]]
    if {$cell ne ""} {
      set swapped_now [swap_to_slvt $cell tree]
      incr count $swapped_now
      puts [format "VT ECO: tree net %s, %.1f ps at SS, driver %s%s" [$net getName] $worst [$driver getName] \
              [expr {$swapped_now ? " to SLVT" : " left (no SLVT twin or already swapped)"}]]
    }
  }
}
puts "VT ECO: $count tree drivers to SLVT"

# Port skew: sign-off wants every register on a port path of a clock within
# 5% of the period of the mean arrival of that clock's port registers. The
# clock tree stage balances them on placement parasitics (flow/port_balance.tcl),
# and a detour of the routed tree can leave a few late. A late register has
# the cells of its clock path swapped to SLVT from its leaf up, one cell a
# round. This session reads within 2 ps of sign-off on run AA (64.4 against
# 66.2 ps), so it aims 8 ps inside the limit. An early register is left.
proc port_clock_pins {clock} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk hclk}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    catch {dict set cells [get_full_name [[get_property $path endpoint] instance]] 1}
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    catch {dict set cells [get_full_name [[get_property $path startpoint] instance]] 1}
  }
  set pins {}
  foreach cell [dict keys $cells] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne "" && [get_full_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

proc late_port_pins {pins target} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set late {}
  set worst 0.0
  foreach pin $pins arrival $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if {$arrival - $mean > $target} {
      lappend late $pin
    }
  }
  return [list $late $mean $worst]
}

set port_clock $::env(ROOT_GATE_CLOCK)
set port_pins [port_clock_pins $port_clock]
set port_target [expr {0.05 * [get_property [get_clocks $port_clock] period] - 8.0}]
if {![llength $port_pins]} {
  error "VT ECO: no port register on $port_clock"
}
set count 0
for {set round 1} {$round <= 6} {incr round} {
  lassign [late_port_pins $port_pins $port_target] late mean worst
  puts [format "VT ECO: port round %d, %d of %d port registers of %s over %.1f ps, worst %.1f ps" \
          $round [llength $late] [llength $port_pins] $port_clock $port_target $worst]
  set swapped_now 0
  foreach pin $late {
    set register [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
    set net [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
        break
      }
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$driver getName]]]
      if {$cell ne "" && [swap_to_slvt $cell port]} {
        incr swapped_now
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  incr count $swapped_now
  if {!$swapped_now} {
    break
  }
}
lassign [late_port_pins $port_pins $port_target] late mean worst
puts [format "VT ECO: %d port clock cells to SLVT, %d port registers over %.1f ps, worst %.1f ps" \
        $count [llength $late] $port_target $worst]

# Setup: every cell of the paths under the margin at SS, three rounds
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(VT_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set cell [cell_of_pin [get_property $point pin]]
      if {$cell ne ""} {
        incr count [swap_to_slvt $cell setup]
      }
    }
  }
  puts "VT ECO: setup round $round, $count cells to SLVT"
  if {!$count} {
    break
  }
}

# Hold: a swapped cell on a path under VT_HOLD_MARGIN (ps) goes back
set undone 0
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $::env(VT_HOLD_MARGIN)] {
  foreach point [get_property $path points] {
    set cell [cell_of_pin [get_property $point pin]]
    if {$cell ne "" && [dict exists $swapped [get_full_name $cell]]} {
      lassign [dict get $swapped [get_full_name $cell]] master reason
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      dict unset swapped [get_full_name $cell]
      incr undone
    }
  }
}
puts "VT ECO: $undone swaps undone for hold"

# A tree driver swapped to SLVT clocks its registers a few picoseconds
# earlier, which no data path above shows: the tree and port swaps all go
# back if hold at SS or FF then stands under VT_HOLD_MARGIN
set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
if {![string is double -strict $hold]} {
  error "VT ECO: no hold slack after the swaps ($hold)"
}
if {$hold < $::env(VT_HOLD_MARGIN)} {
  set undone 0
  dict for {name entry} $swapped {
    lassign $entry master reason
    if {$reason in {tree port}} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] [lindex [get_lib_cells */$master] 0]
      dict unset swapped $name
      incr undone
    }
  }
  puts [format "VT ECO: hold %.2f ps under the margin, %d tree and port swaps undone" $hold $undone]
} else {
  puts [format "VT ECO: hold %.2f ps after the swaps, tree and port swaps kept" $hold]
}

foreach {kind} {slew clock tree port setup} {
  set n 0
  dict for {name entry} $swapped {
    if {[lindex $entry 1] eq $kind} {
      incr n
    }
  }
  puts "VT ECO: $n cells to SLVT for $kind"
}
set stream [open $reports/eco_vt_swaps.txt w]
dict for {name entry} $swapped {
  lassign $entry master reason
  puts $stream "$name\t$master\t[get_property [get_cells $name] ref_name]\t$reason"
}
close $stream

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set after [slew_violators $reports/eco_vt_slew_after.rpt]
puts "VT ECO: [llength $after] pins over the slew limit after"
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_vt_setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_vt_hold_end.rpt

# The extractor rewrites the wires it orders (run I: the database written
# from this session lost nine M2 shapes in the GDS, which sign-off's lvs
# found), so the swaps go into a fresh copy of the routed database
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/$::env(VT_INPUT).odb
set fresh_block [[$fresh getChip] getBlock]
set applied 0
dict for {name entry} $swapped {
  set inst [$fresh_block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "VT ECO: $name is not in $::env(VT_INPUT).odb"
  }
  set twin [$fresh findMaster [get_property [get_cells $name] ref_name]]
  if {[[$inst getMaster] getName] ne [lindex $entry 0] || $twin eq "NULL"} {
    error "VT ECO: $name is [[$inst getMaster] getName] in $::env(VT_INPUT).odb, not [lindex $entry 0]"
  }
  if {![$inst swapMaster $twin]} {
    error "VT ECO: $name could not take [$twin getName]"
  }
  incr applied
}
puts "VT ECO: $applied swaps written to $::env(VT_OUTPUT).odb"
odb::write_db $fresh $build/$::env(VT_OUTPUT).odb
