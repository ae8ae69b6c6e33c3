# Extraction of a routed database of mtu into SPEF, in a session of its own
#
# The extractor rewrites the wires it orders (run I: a database written
# from a session that had extracted lost nine M2 shapes in the GDS), so a
# session that goes on routing reads its extraction from this one instead.
# EXTRACT_INPUT names the database, EXTRACT_OUTPUT the SPEF.
source flow/load.tcl
read_db $::env(EXTRACT_INPUT)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
