# Serles-MTU flow settings, by stage

DESIGN       := mtu
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_BUILD   := build/flow
# Placement and every later result depend on the thread count, which the
# release runs use pinned here
THREADS      := 12

# Liberty by corner role
LIB_SRC      := $(PLATFORM_DIR)/lib/NLDM
VT_LIST      := L R SL
CELL_GROUPS  := AO INVBUF OA SIMPLE SEQ
MACRO_NAMES  := fakeram_256x64 fakeram_256x128
SLOW_TAG     := SS
TYPICAL_TAG  := TT
FAST_TAG     := FF

# LEF
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Synthesis
SYNTH_UNITS      := mtu_clock_reset mtu_intake mtu_translate mtu_miss_merge \
                    mtu_prefetch mtu_scoreboard mtu_payload mtu_registers
SYNTH_VT         := L R
SYNTH_DFF_VT     := L
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*
SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
TIEHI_CELL       := TIEHIx1_ASAP7_75t_L H
TIELO_CELL       := TIELOx1_ASAP7_75t_L L

# Floorplan. FLOOR_CORE_SIZE takes the core's width and height in um once
# the outline is frozen; empty, the core follows the measured cell area.
FLOOR_UTILIZATION := 52
FLOOR_ASPECT      := 1.6
FLOOR_CORE_MARGIN := 2.16
FLOOR_MACRO_HALO  := 2.0
FLOOR_CHANNEL     := 20.0
FLOOR_LAUNCH_GAP  := 12.0
FLOOR_CORE_SIZE   := 162.648 259.200
SCAN_FLOP_MAP     := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
SCAN_EXCLUDE      := *sync_stage*
SCAN_CHAINS       := 16
SCAN_STITCHED     := 1
SCAN_CHAINS_BY_CLOCK := clk:0-14 hclk:15
SCAN_PORT_BUFFER  := BUFx6f_ASAP7_75t_L
TAP_DISTANCE      := 25
PIN_LAYER_H       := M4
PIN_LAYER_V       := M5

# Power grid
PDN_PIN_LAYER := M9

# Placement. At a target density of 0.62 the miss-merge table packed the
# centre of the north and middle bands to 0.74 of the area (10 um bins, x 60
# to 100 um, y 150 to 240 um, after placement), and the global-route repair
# left 68 pins over the slew limit there (run T). At 0.55 that region holds
# 0.66, the empty south centre takes a little more, and the same repair left
# 2 (both on pr_rsp_data ports), with 69 buffers where 0.62 needed 204
# (runs/route_eighth_pass.rst)
PLACE_DENSITY       := 0.55
PLACE_TIMING_DRIVEN := 0
PLACE_MAX_FANOUT    := 24
PLACE_OUTPUT_BUFFER := BUFx6f_ASAP7_75t_L
# On run Q's routes a BUFx12f in place of each BUFx6f over 10 um from its
# pin took the worst port from 62.9 to 50.1 ps at SS
PLACE_OUTPUT_FAR_DISTANCE := 10
PLACE_OUTPUT_FAR_BUFFER   := BUFx12f_ASAP7_75t_L
PLACE_PORT_GATE_FANOUT := 16
PLACE_PORT_GATE_DEPTH  := 4
PLACE_CENTRE_NET       := core_run
PLACE_CENTRE_FLOPS     := u_clock_reset.u_core_reset_sync.sync_stage*_reg
SIGNAL_LAYERS       := M2-M7
CLOCK_LAYERS        := M5-M7

# Clock tree
CTS_ROOT_BUFFER    := BUFx12f_ASAP7_75t_L
CTS_BUFFERS        := BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_CLOCK_PIN := clk
CTS_MACRO_BUFFER   := BUFx12f_ASAP7_75t_L
CTS_MACRO_LEVELS   := 3
CTS_SETUP_MARGIN   := 20
CTS_MAX_WIRE_LENGTH := 40
CTS_ROOT_GATES     := u_clock_reset.u_gate_*.u_icg
# Root gate enables. The tree reaches the root gates about 390 ps before the
# registers that form their enables (run W at SS: 50 ps at the translation
# gate, 411 to 468 ps at those registers), and an enable crosses the die
# from the north band to its gate by the clock root. Placement times ideal
# clocks, so it read the translation gate's enable at +26 ps where the built
# tree read -364 ps; the clock tree stage's repair took that to +13.5 ps and
# the global routes read it about 40 ps slower again (run W: -27 ps before
# their repair, -2.8 ps at sign-off). The repair stages therefore time the
# enables of the root gates on ROOT_GATE_CLOCK with an extra setup margin:
# ROOT_GATE_PLACE_MARGIN at placement, the tree's early arrival at the gates
# (390 ps) and the 40 ps, and ROOT_GATE_SETUP_MARGIN from the clock tree on.
# These are flow settings: sign-off, the reports and the views read the SDC
# alone (flow/load.tcl, root_gate_margin; runs/root_gate_enables.rst)
ROOT_GATE_CLOCK        := clk
ROOT_GATE_CLOCK_PIN    := CLK
ROOT_GATE_ENABLE_PIN   := ENA
ROOT_GATE_PLACE_MARGIN := 430
ROOT_GATE_SETUP_MARGIN := 40
CTS_TRUNK_BUFFER   := BUFx12f_ASAP7_75t_L
CTS_TRUNK_PITCH    := 40
CTS_ARGS           :=
CTS_SINK_BUFFER    := BUFx4f_ASAP7_75t_L
CTS_SPLIT_MIXED    := 1
CTS_PORT_BALANCE   := 1
CTS_BALANCE_BUFFER := BUFx4f_ASAP7_75t_L
CTS_BALANCE_ROUNDS := 20
# A BUFx4f at a tree's top adds about 19 ps at SS. With a window narrower
# than that, a padded tree overshoots and the trees leapfrog: the
# clean-checkout run M padded 57 buffers in 20 rounds and ended 75 ps later
CTS_BALANCE_STEP   := 20
CTS_BALANCE_ALL    := 0
CTS_TREE_PADDING   := 1
# Tree nets (all loads tree buffers) over this transition (ps) on placement
# parasitics at SS get their driver moved toward their loads
# (flow/tree_slew.tcl); on run X the worst such net read 39.9 ps here and
# 55.9 ps at sign-off, after a detour of the detailed route
CTS_TREE_SLEW        := 30
CTS_TREE_SLEW_ROUNDS := 8
# Port registers within this many ps of their clock's mean on placement
# parasitics (flow/port_balance.tcl); early ones get up to this many buffers
CTS_PORT_SKEW          := 30
CTS_PORT_DELAY_BUFFER  := BUFx4f_ASAP7_75t_L
CTS_PORT_DELAY_STAGES  := 2
CTS_PORT_REHANG_DISTANCE := 20
CTS_PORT_REHANG_FANOUT := 24
CTS_PORT_REHANG_SLEW   := 40
# Rounds of register and branch moves after the last clock net repair
CTS_PORT_FINAL_ROUNDS  := 3
# Reach (um) of a late branch's move in those rounds: the core's height, so
# that a branch in the north band can hang on the delay chain by the root
CTS_PORT_BRANCH_SPAN   := 260
HOLD_MARGIN        := 15
# Hold margin of the second, slow-role session
HOLD_SLOW_MARGIN   := 5
HOLD_SETUP_MARGIN  := 30

# Routing
ROUTE_LAYER_ADJUSTMENT := M2:0.5 M3:0.4 M4:0.3 M5:0.25 M6:0.25 M7:0.25
ROUTE_ITERATIONS       := 64
ROUTE_SETUP_MARGIN     := 10
# Run H kept 20 and read 217 slew misses at SS after detailed routing, the
# middle one 25% over the limit, most on nets that detour in u_miss_merge.
# A margin of 35 took the repair from 3,915 to 12,100 buffers at run I, which
# would pass the 62% utilization limit
ROUTE_SLEW_MARGIN      := 27
ROUTE_CAP_MARGIN       := 20
# Repair on the final global routes. Two rounds with a 20% slew margin, the
# 90th percentile of extracted over estimated wire capacitance on run K,
# left more misses on the estimates than one round without (run L)
ROUTE_REPAIR_ROUNDS    := 1
ROUTE_REPAIR_SLEW_MARGIN := 0
ROUTE_MAX_UTILIZATION  := 61.5
# Passes of repair on the extracted detailed routes in the router's own
# session (flow/detail_route.tcl), each followed by a detailed route: slew
# with this margin (%), hold with ECO_HOLD_MARGIN. On run R's global routes
# a second pass took the misses left from 10 to 5 (run S)
ROUTE_ECO              := 2
ROUTE_ECO_SLEW_MARGIN  := 10
# Setup repair in the same passes, on paths under this margin (ps) at SS,
# between the slew and the hold repair. On run R's routed database, with the
# port budgets' reference register chosen on the extraction, it took the
# worst path from -22.6 to +5.4 ps by 17 resizes
# (walk_fill_valid -> u_miss_merge.fill_ready_q_reg, whose cells were all
# SLVT, so the threshold-voltage ECO could not mend it)
ROUTE_ECO_SETUP_MARGIN := 5
# Capacitance and resistance factors on the platform's signal wire RC while
# that repair buffers: the 90th percentile of extracted over estimated on
# run P's routes (nets of 2 to 10 fF). On the platform's own figures its
# BUFx2 drove up to 42 um, and every one of run P's 20 slew misses at
# sign-off lay on five such nets
ROUTE_ECO_WIRE_SCALE   := 1.35 1.6

# Timing ECO on the routed database
ECO_SETUP_MARGIN       := 5
ECO_HOLD_MARGIN        := 5
ECO_SLEW_MARGIN        := 10
# all: every signal net is routed again after the repair; touched: only the
# nets of new, moved or resized cells (does not converge, see flow/eco.tcl)
ECO_REROUTE            := all

# Threshold-voltage ECO: cells of setup paths under this margin (ps) at SS
# go to SLVT, as do the drivers of slew misses
VT_SETUP_MARGIN        := 10
# Leaf drivers of register clock pins over this transition (ps) at SS go to
# SLVT. It was 45 while sign-off's TT figure was the aim; the requirement's
# 40 ps holds at SS too. On run Y's routes the flow's extraction read
# 43.3 ps at two u_miss_merge registers of clknet_leaf_139_clk_miss, and
# 39.3 ps with its BUFx8 driver in SLVT (runs/tree_slew.rst)
VT_CLOCK_SLEW          := 38
# Drivers of tree cell inputs over this transition (ps) at SS go to SLVT:
# the requirement's 40 ps, less a margin for the sign-off extraction
VT_TREE_SLEW           := 38
# A swap on a path under this hold margin (ps) at SS or FF goes back. Run M
# (1b1d15a) undid swaps only below zero and missed hold at sign-off's FF by
# 0.26 ps on a scan shift path.
VT_HOLD_MARGIN         := 3

# Fill and GDS
# Fillers and decaps in every flavour, since the filler placer matches each
# gap to the threshold voltage of its neighbours
FILL_MASTERS           := $(foreach vt,$(VT_LIST),$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                            DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ \
                            DECAPx10_ASAP7_75t_))
GDS_FILES              := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
