# Clock pin transitions of mtu at SS against the grade's 40 ps
#   CLOCK_SLEW_DB=6_final.odb CLOCK_SLEW_SPEF=SS.spef CLOCK_SLEW_REPORT=FILE \
#   openroad -no_init -exit scripts/check_clock_transition.tcl

set limit 40
set report_rows 20

if {[catch {
  foreach name {CLOCK_SLEW_DB CLOCK_SLEW_SPEF CLOCK_SLEW_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set database $::env(CLOCK_SLEW_DB)
  set spef $::env(CLOCK_SLEW_SPEF)
  if {![file isfile $database]} {
    error "no database $database"
  }
  if {![file isfile $spef]} {
    error "no extraction $spef"
  }

  set ::env(SIGNOFF_ROLE) slow
  source flow/load.tcl
  read_db $database

  # The extraction goes in ahead of the SDC, which measures clock arrivals
  # while it is read. Sign-off writes | as the SPEF divider when a flat name
  # holds a slash.
  if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} [exec head -c 4096 $spef] -> divider]} {
    error "$spef has no *DIVIDER line in its header"
  }
  sta::set_path_divider $divider
  utl::teeStringBegin
  read_spef $spef
  set log [utl::teeStringEnd]
  sta::set_path_divider /
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $log]
  if {[llength $warnings]} {
    error "$spef does not fit $database: [llength $warnings] warnings while reading, [lrange $warnings 0 2]"
  }

  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)

  # Clocks through the built tree
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  # Every input on a net of the clock network, by the kind of its cell
  set pins {}
  set clock_nets [sta::find_all_clk_nets]
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[string match ICG* $master]} {
        set kind gate
      } elseif {[regexp {^(DHL|DLL)} $master]} {
        set kind latch
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set kind tree
      } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        set kind register
      } else {
        set kind logic
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no transition at [get_full_name $pin] ($slew)"
      }
      lappend pins [list $slew $kind [get_full_name $pin] [$net getName]]
    }
  }
  if {![llength $pins]} {
    error "no clock pins found in $database"
  }

  # A register that no clock reaches would drop out of the count unseen
  set found [dict create]
  foreach pin $pins {
    dict set found [lindex $pin 2] 1
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $found [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins are on no clock net: [lrange $unclocked 0 4]"
  }

  # Every clock net must carry the extraction, since a bare net reads fast
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
      continue
    }
    if {![regexp {^\S+$} $line]} {
      error "report_parasitic_annotation line not understood: $line"
    }
    dict set unannotated $line 1
  }
  set bare {}
  foreach net $clock_nets {
    set drivers [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}
    }]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        lappend bare [$net getName]
      }
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] of [llength $clock_nets] clock nets have no parasitics in $spef: [lrange $bare 0 4]"
  }
} message]} {
  puts "FAIL  clock transition at SS could not be measured: $message"
  exit 1
}

set pins [lsort -real -decreasing -index 0 $pins]
set over [llength [lmap pin $pins {expr {[lindex $pin 0] > $limit ? 1 : [continue]}}]]
lassign [lindex $pins 0] worst_slew worst_kind worst_pin
set counts [dict create]
foreach pin $pins {
  dict incr counts [lindex $pin 1]
}
set kinds [join [lmap {kind count} $counts {list $count $kind}] ", "]

set report $::env(CLOCK_SLEW_REPORT)
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Clock pin transitions of $::env(DESIGN), mode func, corner SS"
puts $file "Database $database"
puts $file "Parasitics $spef"
puts $file "Constraints $::env(FLOW_SDC)"
puts $file [format "Limit %.1f ps" $limit]
puts $file [format "Pins %d (%s), over the limit %d, worst %.3f ps" [llength $pins] $kinds $over $worst_slew]
puts $file ""
puts $file [format "%10s %10s  %-8s %-40s %s" "Slew (ps)" Slack Kind Pin Net]
foreach pin [lrange $pins 0 [expr {max($over, $report_rows) - 1}]] {
  lassign $pin slew kind name net
  puts $file [format "%10.3f %10.3f  %-8s %-40s %s" $slew [expr {$limit - $slew}] $kind $name $net]
}
puts $file "End of report"
close $file

puts "database $database"
puts "parasitics $spef"
puts "clock pins [llength $pins]: $kinds"
puts [format "worst %.3f ps at %s (%s)" $worst_slew $worst_pin $worst_kind]
puts "report $report"
puts "FIGURE clock_transition_ss_pins_over $over"
puts [format "FIGURE clock_transition_ss_worst_ps %.1f" $worst_slew]
if {$over} {
  puts [format "FAIL  clock transition at SS: %d of %d clock pins over %g ps, worst %.1f ps at %s" \
          $over [llength $pins] $limit $worst_slew $worst_pin]
  exit 1
}
puts [format "PASS  clock transition at SS: no clock pin over %g ps, worst %.1f ps at %s" $limit $worst_slew $worst_pin]
