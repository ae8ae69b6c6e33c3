# Clock insertion delay and skew of mtu at SS, on a database with the built tree
#   CLOCK_TREE_DB=6_final.odb [CLOCK_TREE_SPEF=6_final.spef] openroad -no_init -exit scripts/report_clock_tree.tcl

# Clock nets below a port, through buffers, inverters and the CLK pin of
# clock gates: the number of tree buffers, the driver of every net and the
# tree cells that are not placed
proc clock_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  set buffers 0
  set drivers [list $port]
  set unplaced {}
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {![string match ICG* $master]} {
        incr buffers
      }
      if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers [$inst getName]/[[$output getMTerm] getName]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $buffers $drivers $unplaced]
}

# Late rise arrivals at the given clock pins: count, mean, min, max, spread
proc arrivals {clock kind pins} {
  if {[llength $pins] == 0} {
    error "no $kind clock pins on $clock"
  }
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "[get_full_name $pin] has no clock arrival ($arrival)"
    }
    lappend times $arrival
  }
  set times [lsort -real $times]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean $low $high [expr {$high - $low}]]
}

if {[catch {
  if {![info exists ::env(CLOCK_TREE_DB)] || ![file exists $::env(CLOCK_TREE_DB)]} {
    error "set CLOCK_TREE_DB to a database with the built clock tree"
  }
  set ::env(SIGNOFF_ROLE) slow
  source flow/load.tcl
  read_db $::env(CLOCK_TREE_DB)
  set block [ord::get_db_block]

  # A clock that reaches its gates and registers through no buffer has no tree
  set tree_drivers {}
  foreach port {clk hclk} {
    lassign [clock_tree $block $port] buffers drivers unplaced
    if {$buffers == 0} {
      error "no clock tree: $port reaches its gates and registers through no buffer"
    }
    if {[llength $unplaced]} {
      error "[llength $unplaced] cells of the $port tree are not placed: [lrange $unplaced 0 4]"
    }
    puts "$port tree: $buffers buffers and inverters, [llength $drivers] nets"
    lappend tree_drivers {*}$drivers
  }

  set_parasitics
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)

  # Parasitics from the SPEF when one is given, and then every clock net
  # must be in it. Otherwise they are estimated from placement.
  if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $::env(CLOCK_TREE_SPEF)
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set unannotated [lmap line [split [utl::redirectStringEnd] \n] {string trim $line}]
    set missing {}
    foreach driver $tree_drivers {
      if {$driver in $unannotated} {
        lappend missing $driver
      }
    }
    if {[llength $missing]} {
      error "no parasitics for [llength $missing] of [llength $tree_drivers] clock nets in\
        $::env(CLOCK_TREE_SPEF), driven by [lrange $missing 0 4]"
    }
    puts "parasitics: $::env(CLOCK_TREE_SPEF), every clock net annotated"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
  }

  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [get_pins [$inst getName]/clk]
    }
  }
  if {[llength $macro_pins] != 16} {
    error "[llength $macro_pins] macro clock pins, 16 expected"
  }

  # Arrivals with the aging derate in force, as the SS timing model carries
  # them, then without derates for comparison
  set rows {}
  foreach derated {1 0} {
    if {!$derated} {
      unset_timing_derate
    }
    foreach clock {clk hclk} {
      set registers [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
      lappend rows [list $clock registers $derated {*}[arrivals $clock registers $registers]]
      set clocked_macros [lmap pin $macro_pins {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
          continue
        }
        set pin
      }]
      if {[llength $clocked_macros]} {
        lappend rows [list $clock macros $derated {*}[arrivals $clock macros $clocked_macros]]
      }
    }
  }
} message]} {
  puts "FAIL  clock tree could not be measured: $message"
  exit 1
}

puts [format "%-5s %-9s %-7s %6s %8s %8s %8s %8s" clock sinks derates count mean_ps min_ps max_ps skew_ps]
foreach row $rows {
  lassign $row clock kind derated count mean low high spread
  puts [format "%-5s %-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [expr {$derated ? "SS aged" : "none"}] \
          $count $mean $low $high $spread]
}
foreach row $rows {
  lassign $row clock kind derated count mean low high spread
  if {$derated} {
    puts [format "FIGURE %s_%s_insertion_ps %.1f" $clock $kind $mean]
    puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $kind $spread]
  }
}
lassign [lindex $rows 0] clock kind derated count mean low high spread
puts [format "PASS  clock tree measured: clk insertion %.1f ps and skew %.1f ps at the registers\
  (aim about 300 and 30 ps, not a limit)" $mean $spread]
