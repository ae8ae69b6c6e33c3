# Clock tree of mtu, at the slow corner
source flow/load.tcl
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
  -sink_clustering_enable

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
  set best ""
  foreach leaf $leaves {
    set span [distance $pin $leaf]
    if {$best eq "" || $span < $best_span} {
      set best $leaf
      set best_span $span
    }
  }
  # The macro gets a buffer of its own beside its clock pin, as a sibling of
  # the leaf buffer that drives that leaf net, so that the leaf keeps its
  # load and slew and the macro is clocked at the depth of its registers
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver $iterm
    }
  }
  set parent ""
  if {$leaf_driver ne "" && [regexp {^(BUF|HB)} [[[$leaf_driver getInst] getMaster] getName]]} {
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
  }
  if {$parent eq "" || $parent eq "NULL"} {
    $pin connect $best
    puts [format "Macro clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] \
            [$best getName] [ord::dbu_to_microns $best_span]]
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
estimate_parasitics -placement

# Port registers near the mean of their clock's port registers; a moved
# branch may need repeaters again
source flow/port_balance.tcl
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
port_report $port_pins "after the register moves and clock net repair"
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
