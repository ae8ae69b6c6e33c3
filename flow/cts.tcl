# Clock tree of mtu, at the slow corner
source flow/load.tcl
source flow/clock_padding.tcl
source flow/tree_slew.tcl
read_db $build/3_scan.odb
set_parasitics
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]

# Macro clock pins off the tree. The builder would give the sixteen macros
# a tree of their own, clocked well ahead of the registers around them, so
# they are hung on the register tree of their own gate afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(CTS_MACRO_CLOCK_PIN)]
  set net [$pin getNet]

  # The gate or port above the synthesis buffers, which the builder removes
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver ne ""} {
    set source [list inst [[$driver getInst] getName] [[$driver getMTerm] getName]]
  } elseif {[llength [$net getBTerms]]} {
    set source [list port [[lindex [$net getBTerms] 0] getName]]
  } else {
    error "[$inst getName]: clock net [$net getName] has no driver"
  }
  lappend macro_clocks [list $pin $source]
  $pin disconnect
}
puts "Macro clock pins held off the tree: [llength $macro_clocks]"

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable {*}$::env(CTS_ARGS)

# Trunks from the root gates. The gates sit at the south centre and the
# tree of each gate starts at the centre of its registers, up to 250 um away.
# The builder leaves that span as one wire, and a repair strings small
# buffers along it, so each span gets strong buffers at an even pitch.
set trunk_master [get_lib_cells $::env(CTS_TRUNK_BUFFER)]
set pitch [ord::microns_to_dbu $::env(CTS_TRUNK_PITCH)]
set trunk_count 0
foreach gate [$block getInsts] {
  if {![string match $::env(CTS_ROOT_GATES) [$gate getName]]} {
    continue
  }
  set driver [$gate findITerm GCLK]
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }]
  if {[llength $loads] != 1} {
    puts "Trunk: [$gate getName] drives [llength $loads] loads, left as built"
    continue
  }
  lassign [$gate getLocation] x0 y0
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int($span / $pitch)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 1)}]
    set location [list [ord::dbu_to_microns [expr {round($x0 + $fraction * ($x1 - $x0))}]] \
                    [ord::dbu_to_microns [expr {round($y0 + $fraction * ($y1 - $y0))}]]]
    set name [string map {. _} "[$gate getName]_trunk_$stage"]
    insert_buffer -buffer_cell $trunk_master -net [get_nets [[$driver getNet] getName]] -location $location \
      -buffer_name $name -net_name ${name}_net

    # The new buffer is the driver's only load; the resizer may number its
    # name and either net may keep the old one, so it is found from the driver
    set next ""
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(CTS_TRUNK_BUFFER)} {
        set next [[$iterm getInst] findITerm Y]
      }
    }
    if {$next eq ""} {
      error "Trunk: no buffer after [[$driver getInst] getName] on [[$driver getNet] getName]:\
        [lmap iterm [[$driver getNet] getITerms] {[[$iterm getInst] getName]}]"
    }
    set driver $next
    incr trunk_count
  }
  puts [format "Trunk: %s, %.0f um in %d stages" [$gate getName] [ord::dbu_to_microns $span] [expr {$stages + 1}]]
}

# Each macro joins the nearest leaf net below its own gate
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_loads {net} {
  set leaves {}
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"
        && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend below [[$inst findITerm Y] getNet]
    } else {
      set leaves [list $net]
    }
  }
  foreach next $below {
    lappend leaves {*}[clock_loads $next]
  }
  return $leaves
}

proc distance {iterm net} {
  set box [$iterm getBBox]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [[$driver getInst] getLocation] x y
      return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    }
  }
  return 1e12
}

set macro_buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
if {$macro_buffer_master eq "NULL"} {
  error "CTS_MACRO_BUFFER $::env(CTS_MACRO_BUFFER) is not in the libraries"
}
foreach entry $macro_clocks {
  lassign $entry pin source
  if {[lindex $source 0] eq "inst"} {
    set root [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
  } else {
    set root [[$block findBTerm [lindex $source 1]] getNet]
  }
  set leaves [lsort -unique [clock_loads $root]]
  if {![llength $leaves]} {
    set leaves [list $root]
  }
  # The macro's own buffer hangs CTS_MACRO_LEVELS levels above a leaf net,
  # so the macro is clocked that many buffers ahead of the registers that
  # feed it. The fakeram inputs need about 50 ps of hold, which the earlier
  # clock pays for in place of hold buffers. The level is chosen nearest the
  # macro, since a long wire from it would take repeaters.
  set best ""
  foreach leaf $leaves {
    set net $leaf
    for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
      set driver [net_driver_inst $net]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]
          || [[$driver findITerm A] getNet] eq "NULL"} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$level == 0} {
      continue
    }
    set span [distance $pin $net]
    if {$best eq "" || $span < $best_span} {
      set best $leaf
      set parent $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    set best [lindex $leaves 0]
    $pin connect $best
    puts [format "Macro clock: %s on %s" [[$pin getInst] getName] [$best getName]]
    continue
  }
  set macro_name [string map {. _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_name]
  set buffer_net [odb::dbNet_create $block clknet_macro_$macro_name]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clock: %s on its own buffer from %s (parent of %s)" [[$pin getInst] getName] \
          [$parent getName] [$best getName]]
}

# Long clock wires, to the macros and from the root gates to their trees,
# get buffers of their own
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)

# Port budgets count from the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
root_gate_margin $::env(ROOT_GATE_SETUP_MARGIN)
estimate_parasitics -placement

# Clock nets that drive tree cells and register pins alike. The global
# router takes a net with a register clock pin for a leaf and routes it on
# any layer, so the register pins of such a net get a buffer of their own.
# Dummy loads from the builder drive nothing and count as sinks
proc is_tree_input {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

proc mixed_clock_nets {} {
  set mixed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set tree 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_tree_input $iterm]} {
        incr tree
      } else {
        lappend sinks $iterm
      }
    }
    if {$tree && [llength $sinks]} {
      lappend mixed [list $net $sinks]
    }
  }
  return $mixed
}

proc split_mixed_nets {label} {
  set mixed [mixed_clock_nets]
  puts "Clock nets with tree cells and sinks $label: [llength $mixed]"
  set sink_master [get_lib_cells $::env(CTS_SINK_BUFFER)]
  set macro_master [get_lib_cells $::env(CTS_MACRO_BUFFER)]
  foreach entry $mixed {
    lassign $entry net sinks
    # A macro's clock pin takes 25 fF: on run V a BUFx4f split off for the
    # bank 0 payload macro read 83 ps at its output on the global routes
    set master $sink_master
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set master $macro_master
      }
    }
    lassign [pin_centre $sinks] x y
    set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    set pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set name clkbuf_split_[incr ::split_count]
    insert_buffer -buffer_cell $master -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
    [[lindex $sinks 0] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
}

set split_count 0
if {$::env(CTS_SPLIT_MIXED)} {
  split_mixed_nets "after the tree"
}

# Gate trees balanced against each other. The builder balances each tree
# below its gate, and the trunks added afterwards differ by up to six
# stages, so the early trees get delay buffers at their top, beside the root.
proc tree_arrivals {net} {
  set times {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_input $iterm] && ![string match ICG* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend times $arrival
      }
    }
  }
  return $times
}


# Tree tops: each gate's output net, and below each port the tree buffer
# whose registers are reached through no gate
proc subtree_has_gate {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_tree_input $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
      }
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return 0
}

proc tree_tops {} {
  set block [ord::get_db_block]
  set tops {}
  foreach port {clk hclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_input $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend tops [list $port gate $inst [[$inst findITerm GCLK] getNet]]
        } elseif {[subtree_has_gate [[$inst findITerm Y] getNet]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend tops [list $port root $inst [[$inst findITerm Y] getNet]]
        }
      }
    }
  }
  return $tops
}

set balance_master [get_lib_cells $::env(CTS_BALANCE_BUFFER)]
set balance_count 0
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach top [tree_tops] {
    lassign $top port kind inst net
    set times [tree_arrivals $net]
    if {![llength $times]} {
      continue
    }
    lappend means [list $port $kind $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  set moved 0
  foreach port {clk hclk} {
    set target -1e9
    foreach entry $means {
      if {[lindex $entry 0] eq $port} {
        set target [expr {max($target, [lindex $entry 3])}]
      }
    }
    foreach entry $means {
      lassign $entry entry_port kind inst mean count
      if {$entry_port ne $port} {
        continue
      }
      if {$round == 1 || $target - $mean > $::env(CTS_BALANCE_STEP)} {
        puts [format "Balance round %d: %s %s, %d sinks, mean %.1f ps, %.1f ps early" $round $port \
                [$inst getName] $count $mean [expr {$target - $mean}]]
      }
      if {$target - $mean <= $::env(CTS_BALANCE_STEP)} {
        continue
      }
      lassign [$inst getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set name clkbuf_balance_[incr balance_count]
      if {$kind eq "gate"} {
        set net [[$inst findITerm GCLK] getNet]
        insert_buffer -buffer_cell $balance_master -net [get_nets [$net getName]] -location $location \
          -buffer_name $name -net_name ${name}_net
        [[$inst findITerm GCLK] getNet] setSigType CLOCK
      } else {
        set input [$inst findITerm A]
        insert_buffer -buffer_cell $balance_master -load_pins [get_pins [$inst getName]/A] -location $location \
          -buffer_name $name -net_name ${name}_net
        [$input getNet] setSigType CLOCK
      }
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
puts "Balance: $balance_count delay buffers at the tree tops"
estimate_parasitics -placement

# Port registers near the mean of their clock's port registers; a moved
# branch may need repeaters again. CTS_PORT_BALANCE 0 only reports them.
source flow/port_balance.tcl
if {$::env(CTS_BALANCE_ALL)} {
  set port_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[llength [get_property $pin clocks]] == 1} {
      lappend port_pins $pin
    }
  }
  port_report $port_pins "all registers before balancing"
}
if {$::env(CTS_PORT_BALANCE)} {
  foreach pass {1 2} {
    port_balance_pass $port_pins "pass $pass"
    repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
    estimate_parasitics -placement
    port_report $port_pins "after pass $pass and clock net repair"
  }
  port_rehang $port_pins "after the passes"
  port_branch_rehang $port_pins "after the register moves"
  puts "Port balance: [remove_unloaded_clock_buffers] clock buffers without loads removed"
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
  estimate_parasitics -placement
}

if {$::env(CTS_SPLIT_MIXED)} {
  split_mixed_nets "after port balancing"
}
port_report $port_pins "after the register moves and clock net repair"
# The last clock net repair and split can leave a port register late again:
# on the clean-checkout run O, u_miss_merge.link_q_reg ended 81.4 ps over
# its clock's mean here and 84.1 ps at sign-off (limit 55.6 ps). The
# balancing pass, the moves and the repair repeat while a register stands
# over CTS_PORT_SKEW.
if {$::env(CTS_PORT_BALANCE)} {
  for {set round 1} {$round <= $::env(CTS_PORT_FINAL_ROUNDS)} {incr round} {
    if {[port_widest $port_pins] <= $::env(CTS_PORT_SKEW)} {
      break
    }
    port_balance_pass $port_pins "final round $round"
    repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
    estimate_parasitics -placement
    port_rehang $port_pins "final round $round"
    port_branch_rehang $port_pins "final round $round" $::env(CTS_PORT_BRANCH_SPAN)
    puts "Port balance: [remove_unloaded_clock_buffers] clock buffers without loads removed"
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
    estimate_parasitics -placement
    if {$::env(CTS_SPLIT_MIXED)} {
      split_mixed_nets "final round $round"
    }
    port_report $port_pins "after final round $round"
  }
}
# Tree nets over the clock transition aim at SS (flow/tree_slew.tcl), after
# the port registers' last balancing. Ahead of the final rounds (run X's
# placement, 6 threads) the same moves widened the port registers' spread
# to 62.4 ps and the rounds then left 69.6 ps; here they take it from 27.7
# to 39.1 ps on placement parasitics (runs/tree_slew.rst).
if {[repair_tree_slew "after the tree"]} {
  port_report $port_pins "after the tree slew moves"
}
pad_clock_tree
detailed_placement

report_clock_skew > $reports/cts_skew_before_repair.rpt
report_tns
report_wns

# Setup repair on the built tree
# The test inputs are constant in the SDC, and the resizer leaves a constant
# net alone, so their case analysis is lifted while repairing
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $build/4_cts.odb

report_clock_skew > $reports/cts_skew.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/cts_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
