# Timing model of mtu at one corner role, from its derated Liberty and SPEF copies
set role $::env(SIGNOFF_ROLE)
set derated $::env(VIEW_DERATED)
set views $::env(VIEW_DIR)

# One corner only: with several loaded, the fast model gets the slow
# clock-to-output. Its late copies stand in for the role's Liberty, and the
# early copies are read as its min libraries.
set libs_of_role [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $role]
set ::env($libs_of_role) [lmap lib $::env($libs_of_role) {file join $derated late [file tail $lib]}]
set ::env(MACRO_LIBS) [lmap lib $::env(MACRO_LIBS) {file join $derated late [file tail $lib]}]
set ::env(FLOW_CORNERS) $role
source flow/load.tcl

# The copies keep their library names, which OpenSTA reports once each
suppress_message STA 1140
foreach lib [concat $::env($libs_of_role) $::env(MACRO_LIBS)] {
  read_liberty -corner $role -min [file join $derated early [file tail $lib]]
}

read_db $build/6_final.odb
read_spef -min $derated/early/$::env(DESIGN).spef
read_spef -max $derated/late/$::env(DESIGN).spef

# write_timing_model counts an input's driving cell into every arc, so the
# model is written from the functional SDC without its drivers. The loads go
# too: it sets them aside while it works, but once the SPEF is read the timer
# keeps the old load on each output, and the model's tables then count it twice.
foreach command {set_driving_cell set_load} {
  rename $command port_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename port_$command $command
}

set corner [dict get {slow SS typical TT fast FF} $role]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
