# Abstract of mtu for the GPU top
read_db $::env(FLOW_BUILD)/6_final.odb

# Every layer that the block uses is blocked over its whole outline, since the
# top routes no signal across the block. The pins stay: signals on M4 and M5
# at the edges, and the VDD and VSS straps on M9 that the bumps land on.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
