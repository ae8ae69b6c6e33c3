# Hand-off timing of mtu, one mode at one corner role a session
source flow/load.tcl
set mode $::env(REPORT_MODE)
set ::env(SIGNOFF_MODE) $mode
set corner $::env(SIGNOFF_CORNER)
set handoff $::env(REPORT_DIR)
set database $build/6_final.odb
read_db $database

# Parasitics go in ahead of the SDC, because the port budgets count from the
# mean clock arrival, which the SDC measures while it is read
set spef $::env(REPORT_SPEF)
if {$spef eq "placement"} {
  set_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement (development only, not for hand-off)"
} else {
  # Sign-off writes | as the SPEF divider when a flat name holds a slash
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  utl::teeStringBegin
  read_spef $spef
  set log [utl::teeStringEnd]
  sta::set_path_divider /
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $log]
  if {[llength $warnings]} {
    error "$spef does not fit $database: [llength $warnings] warnings while reading, [lrange $warnings 0 2]"
  }
  set parasitics $spef
}

# STA gives no way to ask for a pin's slew limit, so we keep the clock
# transition limit as the SDC sets it
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_slew_limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}

# clk and hclk are asynchronous, so their periods have no common multiple
suppress_message STA 1010

set ::clock_tree_built 1
read_constraints constraints/mtu_$mode.sdc

# Worst and total negative slack by path group
set check [dict get {slow setup fast hold} $::env(SIGNOFF_ROLE)]
set delay [dict get {setup max hold min} $check]
set rows {}
foreach group [sta::path_group_names] {
  set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000]
  if {![llength $ends]} {
    continue
  }
  set slacks [lmap end $ends {get_property $end slack}]
  set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
  lappend rows [list $group [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] \
                  [llength $failing] [llength $slacks]]
}
if {![llength $rows]} {
  error "no $check paths in mode $mode at $corner"
}

set report $handoff/${check}_${mode}_${corner}.rpt
set file [open $report w]
puts $file "Hand-off timing of $::env(DESIGN): $check, mode $mode, corner $corner ($::env(SIGNOFF_ROLE) role)"
puts $file "Database $database"
puts $file "Parasitics $parasitics"
puts $file "Constraints constraints/mtu_$mode.sdc"
puts $file ""
puts $file "Summary by path group (ps)"
puts $file [format "%-16s %10s %12s %8s %10s" "Path group" WNS TNS Failing Endpoints]
foreach row $rows {
  lassign $row group worst total failing endpoints
  puts $file [format "%-16s %10.3f %12.3f %8d %10d" $group $worst $total $failing $endpoints]
}
puts $file "End of summary"
close $file

# Worst paths of each group
set path_count $::env(REPORT_PATHS)
foreach row $rows {
  set group [lindex $row 0]
  set file [open $report a]
  puts $file "\nWorst $check paths of path group $group, $path_count at most\n"
  close $file
  report_checks -path_delay $delay -path_group [list $group] -group_path_count $path_count \
    -fields {slew cap input_pins fanout} -digits 3 >> $report
}
set file [open $report a]
puts $file "End of report"
close $file
puts "wrote $report"

# Clock pin transitions, once, at the slow corner where they are largest
if {$check eq "setup" && $mode eq "func"} {
  if {![info exists ::clock_slew_limit]} {
    error "constraints/mtu_$mode.sdc sets no clock transition limit"
  }
  set pins {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind register
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[string match ICG* $master]} {
        set kind gate
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set kind buffer
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      lappend pins [list [get_property $pin slew_max] $kind [get_full_name $pin]]
    }
  }
  if {![llength $pins]} {
    error "no clock pins found in mode $mode"
  }
  set pins [lsort -real -decreasing -index 0 $pins]
  set over [llength [lmap pin $pins {expr {[lindex $pin 0] > $::clock_slew_limit ? 1 : [continue]}}]]

  set report $handoff/clock_transition_$corner.rpt
  set file [open $report w]
  puts $file "Clock pin transitions of $::env(DESIGN), mode $mode, corner $corner"
  puts $file "Database $database"
  puts $file "Parasitics $parasitics"
  puts $file [format "Limit %.3f ps (set_max_transition -clock_path)" $::clock_slew_limit]
  puts $file [format "Pins %d, over the limit %d, worst %.3f ps" [llength $pins] $over [lindex $pins 0 0]]
  puts $file ""
  puts $file [format "%10s %10s  %-8s %s" "Slew (ps)" "Slack" Kind Pin]
  foreach pin $pins {
    lassign $pin slew kind name
    puts $file [format "%10.3f %10.3f  %-8s %s" $slew [expr {$::clock_slew_limit - $slew}] $kind $name]
  }
  puts $file "End of report"
  close $file
  puts "wrote $report"
}
