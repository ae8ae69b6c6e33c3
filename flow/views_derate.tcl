# Derated Liberty and SPEF copies for the timing model of one corner role
source flow/load.tcl
set derated $::env(VIEW_DERATED)

# write_timing_model sets the SDC's timing derates aside while it works, so a
# model written with them in force comes out underated. We bake the cell
# derates of constraints/mtu_grade.tcl into early and late copies of the
# corner's Liberty instead, and the model session reads those as its min and
# max libraries. The net derates go into early and late copies of the SPEF
# in the same way, on the resistance of every wire.
set derates [dict create]
rename set_timing_derate grade_set_timing_derate
proc set_timing_derate {args} {
  global derates
  set side [expr {"-early" in $args ? "early" : "late"}]
  set kinds [lmap kind {cell net} {expr {"-${kind}_delay" in $args ? $kind : [continue]}}]
  if {![llength $kinds]} {
    set kinds {cell net}
  }
  set words [lsearch -all -inline -not -glob $args -*]
  set factor [lindex $words 0]
  foreach kind $kinds {
    if {[llength $words] == 1} {
      dict set derates $kind $side * $factor
    } else {
      foreach cell [lindex $words 1] {
        dict set derates $kind $side [get_name $cell] $factor
      }
    }
  }
  grade_set_timing_derate {*}$args
}
source constraints/mtu_grade.tcl
rename set_timing_derate {}
rename grade_set_timing_derate set_timing_derate

foreach side {early late} {
  if {![dict exists $derates cell $side *] || ![dict exists $derates net $side *]} {
    error "constraints/mtu_grade.tcl sets no $side derate for every cell and net"
  }
  if {[dict keys [dict get $derates net $side]] ne "*"} {
    error "constraints/mtu_grade.tcl sets $side net derates other than one for every net"
  }
  puts "$side derates: cells [dict get $derates cell $side], nets [dict get $derates net $side *]"
}

# Delay tables scaled
proc scale_values {line factor} {
  if {![regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
    return $line
  }
  set scaled [lmap number [split $numbers ,] {format %.6g [expr {[string trim $number] * $factor}]}]
  return "$head[join $scaled {, }]$tail"
}

file mkdir $derated/early $derated/late
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  foreach side {early late} {
    set in [open $lib]
    set out [open $derated/$side/[file tail $lib] w]
    set factor 1.0
    set delay_table 0
    set tables 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set factor [dict get $derates cell $side *]
        foreach {name value} [dict get $derates cell $side] {
          if {$name eq $cell || [string match */$cell $name]} {
            set factor $value
          }
        }
      } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set delay_table 1
        incr tables
      } elseif {$delay_table && [string match *\}* $line]} {
        set delay_table 0
      } elseif {$delay_table && [regexp {^\s*(values\s*\(\s*)?"} $line]} {
        set line [scale_values $line $factor]
      }
      puts $out $line
    }
    close $in
    close $out
    if {$tables == 0} {
      error "$lib has no cell_rise or cell_fall table"
    }
  }
}

# Wire resistances scaled
set spef $::env(VIEW_DIR)/$::env(DESIGN).spef
foreach side {early late} {
  set factor [dict get $derates net $side *]
  set in [open $spef]
  set out [open $derated/$side/[file tail $spef] w]
  set resistance 0
  set wires 0
  while {[gets $in line] >= 0} {
    if {[string match {\*RES*} $line]} {
      set resistance 1
    } elseif {[string match {\**} $line]} {
      set resistance 0
    } elseif {$resistance && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)\s*$} $line -> head ohms]} {
      set line $head[format %.6g [expr {$ohms * $factor}]]
      incr wires
    }
    puts $out $line
  }
  close $in
  close $out
  if {$wires == 0} {
    error "$spef has no wire resistance"
  }
}
