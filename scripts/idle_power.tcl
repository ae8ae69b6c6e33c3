# Standard-cell power of mtu at TT for one window of activity
source flow/load.tcl

if {$::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  read_physical
  read_verilog $::env(POWER_NETLIST)
  link_design mtu
}
read_constraints constraints/mtu_func.sdc

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS spef $::env(POWER_SPEF)"
} elseif {$::env(POWER_ODB) ne ""} {
  set_parasitics
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
} else {
  error "no parasitics: give the database or a SPEF"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# Whole design, then the macros alone
report_power -digits 6
set macros [get_cells -filter "ref_name =~ fakeram*"]
puts "MACRO_COUNT [llength $macros]"
report_power -instances $macros -digits 6
