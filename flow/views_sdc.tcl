# Constraints of mtu in one mode, with every value resolved, for the GPU top
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
source flow/load.tcl
set ::env(SIGNOFF_MODE) $mode
read_db $build/6_final.odb
read_spef $views/$::env(DESIGN).spef

set ::clock_tree_built 1
read_constraints constraints/mtu_$mode.sdc
set raw $::env(VIEW_WORK)/$::env(DESIGN)_$mode.sdc
write_sdc -no_timestamp $raw

# An exception's words, without values, so that a source line and its written
# form compare equal
proc exception_key {command} {
  set words [string map {\[ " " \] " " \{ " " \} " " \\ " "} $command]
  set option ""
  set key {}
  foreach word [lrange $words 1 end] {
    if {$word in {list get_ports get_clocks get_pins get_cells get_nets}
        || [string is double -strict $word] || [string match {$*} $word]} {
      continue
    }
    if {$word in {-from -to -through}} {
      set option $word
    } elseif {[string match -* $word]} {
      lappend key $word
    } else {
      lappend key $option$word
    }
  }
  return [list [lindex $words 0] {*}[lsort $key]]
}

# Source commands joined across continuation lines
proc commands_of {file} {
  set channel [open $file]
  regsub -all {[ \t]*\\\n[ \t]*} [read $channel] " " text
  close $channel
  return [split $text \n]
}

# write_sdc drops comments, and every exception keeps its reason. A comment
# block stands for each command in the run of lines right below it.
set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_clock_groups}
set reasons [dict create]
foreach file [concat constraints/mtu_$mode.sdc [glob constraints/*.tcl]] {
  set comment {}
  set run 0
  foreach line [commands_of $file] {
    set line [string trim $line]
    if {[string match #* $line]} {
      if {$run} {
        set comment {}
        set run 0
      }
      lappend comment $line
    } elseif {$line eq ""} {
      set comment {}
      set run 0
    } else {
      set run 1
      if {[lindex [split $line] 0] in $exceptions} {
        if {![llength $comment]} {
          error "$file: no reason above \"$line\""
        }
        dict set reasons [exception_key $line] $comment
      }
    }
  }
}

set out [open $views/$::env(DESIGN)_$mode.sdc w]
puts $out "# mtu, mode $mode, on the final layout: port budgets against the\
  mean clock arrival and the derates of the slow corner role"
set unexplained {}
foreach command [commands_of $raw] {
  if {[lindex [split [string trim $command]] 0] in $exceptions} {
    set key [exception_key $command]
    if {![dict exists $reasons $key]} {
      lappend unexplained $command
    } else {
      puts $out [join [dict get $reasons $key] \n]
    }
  }
  puts $out $command
}
close $out
if {[llength $unexplained]} {
  error "[llength $unexplained] written exceptions have no reason in constraints/:\n[join $unexplained \n]"
}
