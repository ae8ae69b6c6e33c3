# Libraries, corner and parasitics for every OpenROAD stage

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
suppress_message STA 1212

# The SDC picks its derates from the same variables that signoff sets
if {![info exists ::env(SIGNOFF_ROLE)]} {
  set ::env(SIGNOFF_ROLE) slow
}
set ::env(SIGNOFF_MODE) func
switch -- $::env(SIGNOFF_ROLE) {
  slow    { set ::env(SIGNOFF_CORNER) SS; set cell_libs $::env(SLOW_LIBS) }
  typical { set ::env(SIGNOFF_CORNER) TT; set cell_libs $::env(TYPICAL_LIBS) }
  fast    { set ::env(SIGNOFF_CORNER) FF; set cell_libs $::env(FAST_LIBS) }
  default { error "SIGNOFF_ROLE is $::env(SIGNOFF_ROLE): give slow, typical or fast" }
}

# Cells first, so that the session's units are the kit's ps and fF. The
# fakeram views have one corner and serve at every role. FLOW_CORNERS
# (slow fast) loads both corners, so that a repair at one sees the other.
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    switch -- $corner {
      slow    { set libs $::env(SLOW_LIBS) }
      typical { set libs $::env(TYPICAL_LIBS) }
      fast    { set libs $::env(FAST_LIBS) }
      default { error "FLOW_CORNERS holds $corner: give slow, typical or fast" }
    }
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock trunks run on M5 to M7, far below the platform's 51 ohm/um average
  set_wire_rc -clock -layer M5
}

# The extractor reads via resistance from the technology, which has none.
# The cuts get the platform's estimation values (setRC.tcl, in ohms here),
# and V9 that of V8, which the platform leaves out.
proc set_cut_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use {*}[get_lib_cells -quiet $pattern]
}

proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  # Every SDC lookup must match: a warning while reading is a failure
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings while reading:\n[join $warnings \n]"
  }
}

# The enable pins of the root gates on ROOT_GATE_CLOCK (flow/settings.mk)
proc root_gate_enable_pins {} {
  set pins {}
  foreach gate [get_cells $::env(CTS_ROOT_GATES)] {
    set name [get_full_name $gate]
    foreach clock [get_property [get_pins $name/$::env(ROOT_GATE_CLOCK_PIN)] clocks] {
      if {[get_full_name $clock] eq $::env(ROOT_GATE_CLOCK)} {
        lappend pins [get_pins $name/$::env(ROOT_GATE_ENABLE_PIN)]
      }
    }
  }
  if {![llength $pins]} {
    error "no root gate of $::env(CTS_ROOT_GATES) is on $::env(ROOT_GATE_CLOCK)"
  }
  return $pins
}

# A repair stage's extra setup margin (ps) at the root gates' enables. A
# setup uncertainty on the gates' clock pins would reach every register
# behind them, so the enables get a maximum delay of the clock period less
# the margin, which times them as the SDC does (clock arrivals, uncertainty,
# the gate's setup) against an earlier edge and nothing else.
# root_gate_margin_off gives them the SDC's check again.
proc root_gate_margin {margin} {
  set pins [root_gate_enable_pins]
  set period [get_property [get_clocks $::env(ROOT_GATE_CLOCK)] period]
  set_max_delay [expr {$period - $margin}] -to $pins
  puts "Root gate enables: $margin ps of extra setup margin at [llength $pins] gates on $::env(ROOT_GATE_CLOCK)"
}

proc root_gate_margin_off {} {
  unset_path_exceptions -to [root_gate_enable_pins]
  puts "Root gate enables: the SDC's check"
}

# Every loaded corner reads the same extraction
proc read_spef_corners {spef} {
  if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    foreach corner $::env(FLOW_CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the SDC chooses on the parasitics loaded when it
# is read. Sign-off reads the extraction before the SDC and again after it;
# a routed session that read the SDC first chose its register on bare pins
# (run R: the threshold-voltage ECO read +5.51 ps on walk_fill_valid ->
# u_miss_merge.fill_ready_q_reg where sign-off read -0.56 ps).
proc read_routed_constraints {sdc spef} {
  read_spef_corners $spef
  set ::clock_tree_built 1
  read_constraints $sdc
  read_spef_corners $spef
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup is not clean:\n$log"
  }
}

proc check_supplies {reports} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
      error "power grid of $net is not connected: $message"
    }
  }
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are not connected: [lrange $unconnected 0 9]"
  }
}
