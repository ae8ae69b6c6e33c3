# Parasitics of mtu for hand-off, extracted as sign-off extracts them
source flow/load.tcl
read_db $build/6_final.odb
set views $::env(VIEW_DIR)

# The kit's rules hold one process corner, which sign-off extracts once and
# times at SS, TT and FF alike, so one SPEF serves every corner
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(DESIGN).spef
