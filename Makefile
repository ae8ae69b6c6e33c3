# Serles-MTU build

include flow/settings.mk

export FLOW_HOME
export FLOW_BUILD
export PLATFORM_DIR
export DESIGN
export THREADS

LIB_DIR      := $(FLOW_BUILD)/lib
REPORTS      := $(FLOW_BUILD)/reports
LOGS         := $(FLOW_BUILD)/logs
RTL          := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)

# Liberty copies, unpacked once per corner role
lib_names = $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),asap7sc7p5t_$(group)_$(vt)VT_$(1).lib))
SLOW_LIBS    := $(addprefix $(LIB_DIR)/,$(call lib_names,$(SLOW_TAG)))
TYPICAL_LIBS := $(addprefix $(LIB_DIR)/,$(call lib_names,$(TYPICAL_TAG)))
FAST_LIBS    := $(addprefix $(LIB_DIR)/,$(call lib_names,$(FAST_TAG)))
MACRO_LIBS   := $(foreach macro,$(MACRO_NAMES),$(LIB_SRC)/$(macro).lib)

export SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS

OPENROAD := /usr/bin/time -f '%e s elapsed, %M kB' openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan pdn place scan cts hold global-route route clock-layers eco eco-vt final gds signoff congestion early flow-ci check-floorplan check-cases model image image-final clean-flow libs print-env ci

all: place

libs: $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)

$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	@source=$$(ls $(LIB_SRC)/$*_nldm_2*.lib* | head -1); \
	case $$source in *.gz) zcat $$source > $@ ;; *) cp $$source $@ ;; esac

# Synthesis
export MACRO_NAMES SYNTH_UNITS SYNTH_DONT_USE SYNTH_ABC_SCRIPT
export TIEHI_CELL TIELO_CELL
export SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(filter %_$(vt)VT_$(SLOW_TAG).lib,$(SLOW_LIBS)))
export SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_DFF_VT)VT_$(SLOW_TAG).lib
export SYNTH_CLOCK_PS = 1111

synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(RTL) design.json flow/synth.tcl flow/synth_report.py flow/settings.mk | $(SLOW_LIBS)
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f '%e s elapsed, %M kB' yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON_EXE) flow/synth_report.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_flat_stat.json \
	  $(REPORTS)/synth_cells_by_unit.txt

# Floorplan, power grid and placement
export FLOOR_UTILIZATION FLOOR_ASPECT FLOOR_CORE_MARGIN FLOOR_MACRO_HALO FLOOR_CHANNEL FLOOR_LAUNCH_GAP FLOOR_CORE_SIZE
export SCAN_FLOP_MAP SCAN_EXCLUDE SCAN_CHAINS SCAN_STITCHED TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V
export PDN_PIN_LAYER PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_MAX_FANOUT PLACE_OUTPUT_BUFFER PLACE_OUTPUT_FAR_DISTANCE PLACE_OUTPUT_FAR_BUFFER PLACE_PORT_GATE_FANOUT PLACE_PORT_GATE_DEPTH PLACE_CENTRE_NET PLACE_CENTRE_FLOPS SIGNAL_LAYERS CLOCK_LAYERS
export FLOW_SDC = constraints/mtu_func.sdc

floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/load.tcl flow/settings.mk | libs
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl flow/load.tcl | libs
	$(OPENROAD) -log $(LOGS)/2_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl flow/load.tcl flow/settings.mk $(CONSTRAINTS) | libs
	$(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

# Scan stitching, clock tree, hold, routing and the final database
export SCAN_CHAINS_BY_CLOCK SCAN_PORT_BUFFER
export CTS_MACRO_LEVELS CTS_TREE_PADDING CTS_TREE_SLEW CTS_TREE_SLEW_ROUNDS CTS_BALANCE_ALL CTS_BALANCE_BUFFER CTS_BALANCE_ROUNDS CTS_BALANCE_STEP CTS_ARGS CTS_SINK_BUFFER CTS_SPLIT_MIXED CTS_PORT_BALANCE CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_CLOCK_PIN CTS_MACRO_BUFFER CTS_SETUP_MARGIN CTS_MAX_WIRE_LENGTH CTS_ROOT_GATES CTS_TRUNK_BUFFER CTS_TRUNK_PITCH CTS_PORT_SKEW CTS_PORT_DELAY_BUFFER CTS_PORT_DELAY_STAGES CTS_PORT_REHANG_DISTANCE CTS_PORT_REHANG_FANOUT CTS_PORT_REHANG_SLEW CTS_PORT_FINAL_ROUNDS CTS_PORT_BRANCH_SPAN HOLD_MARGIN HOLD_SETUP_MARGIN
export ROOT_GATE_CLOCK ROOT_GATE_CLOCK_PIN ROOT_GATE_ENABLE_PIN ROOT_GATE_PLACE_MARGIN ROOT_GATE_SETUP_MARGIN
export ROUTE_ECO ROUTE_ECO_SLEW_MARGIN ROUTE_ECO_SETUP_MARGIN ROUTE_ECO_WIRE_SCALE ROUTE_REPAIR_ROUNDS ROUTE_REPAIR_SLEW_MARGIN ROUTE_MAX_UTILIZATION ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_REROUTE FILL_MASTERS

scan: $(FLOW_BUILD)/3_scan.odb
cts: $(FLOW_BUILD)/4_cts.odb
hold: $(FLOW_BUILD)/4_hold.odb
global-route: $(FLOW_BUILD)/5_global_repair.odb
route: $(FLOW_BUILD)/5_route.odb
clock-layers: $(FLOW_BUILD)/5_clock_layers.odb
eco: $(FLOW_BUILD)/5_eco.odb
eco-vt: $(FLOW_BUILD)/5_eco_vt.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_place.odb flow/scan_stitch.tcl | libs
	$(OPENROAD) -log $(LOGS)/3_scan.log flow/scan_stitch.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_scan.odb flow/cts.tcl flow/tree_slew.tcl flow/port_balance.tcl flow/clock_padding.tcl flow/load.tcl | libs
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

$(FLOW_BUILD)/4_hold.odb: $(FLOW_BUILD)/4_cts.odb flow/hold.tcl flow/clock_padding.tcl flow/load.tcl | libs
	HOLD_INPUT=4_cts HOLD_OUTPUT=4_hold_fast HOLD_MARGIN=$(HOLD_MARGIN) SIGNOFF_ROLE=fast FLOW_CORNERS="slow fast" \
	  $(OPENROAD) -log $(LOGS)/4_hold_fast.log flow/hold.tcl
	HOLD_INPUT=4_hold_fast HOLD_OUTPUT=4_hold HOLD_MARGIN=$(HOLD_SLOW_MARGIN) SIGNOFF_ROLE=slow FLOW_CORNERS="slow fast" \
	  $(OPENROAD) -log $(LOGS)/4_hold.log flow/hold.tcl

$(FLOW_BUILD)/5_global.odb: $(FLOW_BUILD)/4_hold.odb flow/global_route.tcl flow/clock_padding.tcl flow/load.tcl | libs
	$(OPENROAD) -log $(LOGS)/5_global.log flow/global_route.tcl

$(FLOW_BUILD)/5_global_repair.odb: $(FLOW_BUILD)/5_global.odb flow/global_repair.tcl flow/clock_padding.tcl flow/load.tcl | libs
	$(OPENROAD) -log $(LOGS)/5_global_repair.log flow/global_repair.tcl

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_global_repair.odb flow/detail_route.tcl flow/extract.tcl flow/eco_cells.tcl flow/load.tcl | libs
	$(OPENROAD) -log $(LOGS)/5_route.log flow/detail_route.tcl

# Timing ECO on the routed database, with SS and FF loaded in both rounds:
# slew, setup and hold with the slow derates, then hold with the fast ones
$(FLOW_BUILD)/5_eco_setup.odb: $(FLOW_BUILD)/5_route.odb flow/eco.tcl flow/eco_cells.tcl flow/load.tcl | libs
	ECO_INPUT=5_route ECO_OUTPUT=5_eco_setup ECO_REPAIR=setup \
	  $(OPENROAD) -log $(LOGS)/5_eco_setup.log flow/eco.tcl

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco_setup.odb flow/eco.tcl flow/eco_cells.tcl flow/load.tcl | libs
	ECO_INPUT=5_eco_setup ECO_OUTPUT=5_eco ECO_REPAIR=hold SIGNOFF_ROLE=fast FLOW_CORNERS="slow fast" \
	  $(OPENROAD) -log $(LOGS)/5_eco_hold.log flow/eco.tcl

# Clock layer repair on the detailed route. The non-leaf clock nets with wire
# below M5 are routed again in a scratch copy with every other net held and
# M1 to M4 blocked away from their pins, then spliced back
# (flow/clock_layers.sh). With CLOCK_LAYER_CLEAR=1, nets that fail blocked
# try again with the nets in their way sitting out, in openings that reach
# the check's allowance of 0.5 um (runs AD and AE: not converged).
CLOCK_LAYER_PASSES        ?= 3
CLOCK_LAYER_ITERATIONS    ?= 10
CLOCK_LAYER_DRC_ROUNDS    ?= 5
CLOCK_LAYER_CLEAR         ?= 0
CLOCK_LAYER_CLEAR_ROUNDS  ?= 2
CLOCK_LAYER_CLEAR_OPENING ?= 0.5
export CLOCK_LAYER_PASSES CLOCK_LAYER_ITERATIONS CLOCK_LAYER_DRC_ROUNDS CLOCK_LAYER_CLEAR \
  CLOCK_LAYER_CLEAR_ROUNDS CLOCK_LAYER_CLEAR_OPENING

$(FLOW_BUILD)/5_clock_layers.odb: $(FLOW_BUILD)/5_route.odb flow/clock_layers.sh flow/clock_layers.tcl \
    flow/clock_layers_drc.tcl scripts/clock_layers_hold.py scripts/clock_layers_splice.py \
    scripts/clock_layers_drc.py scripts/check_clock_layers.py
	@mkdir -p $(LOGS)
	flow/clock_layers.sh $< $@ $(FLOW_BUILD)/clock_layers > $(LOGS)/5_clock_layers.log 2>&1 || \
	  { tail -20 $(LOGS)/5_clock_layers.log; exit 1; }

# Threshold-voltage ECO on the routed database: masters swapped to SLVT in
# place, no routing
VT_INPUT ?= 5_clock_layers
export VT_INPUT VT_SETUP_MARGIN VT_CLOCK_SLEW VT_TREE_SLEW VT_HOLD_MARGIN

$(FLOW_BUILD)/5_eco_vt.odb: $(FLOW_BUILD)/$(VT_INPUT).odb flow/eco_vt.tcl flow/load.tcl | libs
	VT_OUTPUT=5_eco_vt $(OPENROAD) -log $(LOGS)/5_eco_vt.log flow/eco_vt.tcl

# The final views start from the threshold-voltage ECO on the detailed
# route (run I of the fourth routed pass). FINAL_INPUT=5_route leaves it
# out; 5_eco_setup is the routed ECO that routes the whole block again (run
# H), and 5_eco adds its hold round at FF, which no run has tried yet.
FINAL_INPUT ?= 5_eco_vt
export FINAL_INPUT

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(FINAL_INPUT).odb flow/final.tcl | libs
	$(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

$(FLOW_BUILD)/klayout.lyt: flow/settings.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(FLOW_BUILD))

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

congestion: $(REPORTS)/place_congestion.txt

$(REPORTS)/place_congestion.txt: $(FLOW_BUILD)/3_place.odb flow/congestion.tcl
	$(OPENROAD) -log $(LOGS)/congestion.log flow/congestion.tcl

early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/mtu.toml --early $(FLOW_BUILD)/3_place.odb

# Checks held by CI
check-floorplan: $(FLOW_BUILD)/3_scan.odb
	$(OPENROAD) -python -log $(LOGS)/check_floorplan.log scripts/check_floorplan.py \
	  flow/settings.mk $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/3_scan.odb

flow-ci: scan check-floorplan

# Each bad input under tests/cases/flow must stop the flow or the check
CASES := tests/cases/flow
CASE_BUILD := $(FLOW_BUILD)_cases
export CASE_BUILD

check-cases: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(CASE_BUILD)
	@cp $(FLOW_BUILD)/2_pdn.odb $(CASE_BUILD)/
	@set -e; expect() { if "$$@" > $(CASE_BUILD)/case.log 2>&1; then \
	    echo "FAIL  $$case: the check passed"; exit 1; fi; \
	  grep -q "$$reason" $(CASE_BUILD)/case.log || { echo "FAIL  $$case: stopped for another reason"; \
	    tail -5 $(CASE_BUILD)/case.log; exit 1; }; echo "PASS  $$case: $$reason"; }; \
	case=sdc_unmatched; reason="warnings while reading"; \
	  FLOW_BUILD=$(CASE_BUILD) FLOW_SDC=$(CASES)/sdc_unmatched.sdc expect $(OPENROAD) flow/place.tcl; \
	case=sdc_unconstrained; reason="check_setup is not clean"; \
	  FLOW_BUILD=$(CASE_BUILD) FLOW_SDC=$(CASES)/sdc_unconstrained.sdc expect $(OPENROAD) flow/place.tcl; \
	case=root_gate_clock; reason="no root gate of"; \
	  FLOW_BUILD=$(CASE_BUILD) ROOT_GATE_CLOCK=hclk_missing expect $(OPENROAD) flow/place.tcl; \
	case=supply_open; reason="supply pins are not connected"; \
	  FLOW_BUILD=$(CASE_BUILD) expect $(OPENROAD) $(CASES)/supply_open.tcl; \
	case=macro_rotated; reason="orientation R90"; \
	  $(OPENROAD) $(CASES)/macro_rotated.tcl > $(CASE_BUILD)/rotate.log 2>&1; \
	  expect $(OPENROAD) -python scripts/check_floorplan.py flow/settings.mk \
	    $(FLOW_BUILD)/2_floorplan.odb $(CASE_BUILD)/macro_rotated.odb; \
	case=floorplan_bad_settings; reason="FAIL  clock layers M5 to M7"; \
	  expect $(OPENROAD) -python scripts/check_floorplan.py $(CASES)/floorplan_bad_settings.mk \
	    $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/3_place.odb

image: doc/figures/mtu_placed.png

doc/figures/mtu_placed.png: $(FLOW_BUILD)/3_place.odb flow/image.py
	@mkdir -p doc/figures
	klayout -zz -r flow/image.py -rd def=$(FLOW_BUILD)/3_place.def -rd out=$@

image-final: doc/figures/mtu_final.png doc/figures/mtu_routed.png

doc/figures/mtu_final.png: $(FLOW_BUILD)/6_final.odb flow/image.py
	@mkdir -p doc/figures
	klayout -zz -r flow/image.py -rd def=$(FLOW_BUILD)/6_final.def -rd out=$@

doc/figures/mtu_routed.png: $(FLOW_BUILD)/6_final.gds flow/image_routed.py
	@mkdir -p doc/figures
	klayout -zz -r flow/image_routed.py -rd gds=$(FLOW_BUILD)/6_final.gds -rd out=$@

model:
	$(MAKE) -f model/murphi/model.mk model

clean-flow:
	rm -rf $(FLOW_BUILD)

print-env:
	@env | grep -E '^(FLOW_|PLATFORM_DIR|DESIGN|THREADS|SLOW_LIBS|TYPICAL_LIBS|FAST_LIBS|MACRO_|TECH_LEF|CELL_LEFS|SYNTH_|SCAN_|FLOOR_|TAP_|PIN_|PDN_|PLACE_|SIGNAL_|CLOCK_|CTS_|ROOT_GATE_|HOLD_|ROUTE_|ECO_|VT_|FILL_|FINAL_)' | sed 's/^/export /; s/=\(.*\)$$/="\1"/'

# The test command of every landing
ci:
	scripts/ci.sh

# Scan flush and idle power
SCAN_FLUSH_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_FLUSH_REPORTS ?= $(REPORTS)
SCAN_FLUSH_BUILD   := build/scan_flush
POWER_NETLIST      ?= $(FLOW_BUILD)/6_final.v
POWER_ODB          ?= $(FLOW_BUILD)/6_final.odb
POWER_SPEF         ?= $(wildcard $(FLOW_BUILD)/6_final.spef)
POWER_BUILD        := build/idle_power

.PHONY: scan-flush idle-power check-scan-cases check-power-cases

scan-flush:
	python3 scripts/scan_flush.py $(SCAN_FLUSH_NETLIST) --chains $(SCAN_FLUSH_REPORTS)/scan_chains.txt \
	  --excluded $(SCAN_FLUSH_REPORTS)/scan_excluded.txt --work $(SCAN_FLUSH_BUILD)/run

idle-power:
	python3 scripts/idle_power.py $(POWER_NETLIST) --odb $(POWER_ODB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --work $(POWER_BUILD)/run

# Each bad input must fail its check for the stated reason. Swapped flops
# must pass the flush and fail only on the order.
check-scan-cases:
	@mkdir -p $(SCAN_FLUSH_BUILD)/cases
	@set -e; for case in si_tied_low:7:deliver flop_skipped:3:deliver flops_swapped:11:order; do \
	  name=$${case%%:*}; chain=$${case#*:}; chain=$${chain%:*}; reason=$${case##*:}; \
	  log=$(SCAN_FLUSH_BUILD)/cases/$$name.log; \
	  python3 tests/cases/scan_flush/break_chain.py $$name $(SCAN_FLUSH_NETLIST) \
	    $(SCAN_FLUSH_REPORTS)/scan_chains.txt $(SCAN_FLUSH_BUILD)/cases/$$name.v; \
	  if python3 scripts/scan_flush.py $(SCAN_FLUSH_BUILD)/cases/$$name.v --chains $(SCAN_FLUSH_REPORTS)/scan_chains.txt \
	      --excluded $(SCAN_FLUSH_REPORTS)/scan_excluded.txt --work $(SCAN_FLUSH_BUILD)/cases/$$name > $$log 2>&1; then \
	    echo "FAIL  $$name: the check passed"; exit 1; fi; \
	  if [ $$reason = deliver ]; then expect="chain $$chain did not deliver"; else expect="chain $$chain out of order"; fi; \
	  grep -q "^FAIL  scan flush: $$expect" $$log || { \
	    echo "FAIL  $$name: stopped for another reason"; tail -5 $$log; exit 1; }; \
	  if [ $$reason = order ] && grep -q "did not deliver" $$log; then \
	    echo "FAIL  $$name: the flush failed too"; exit 1; fi; \
	  echo "PASS  $$name: $$(grep -m1 "^FAIL  scan flush: $$expect" $$log | cut -c19-)"; done

check-power-cases:
	@mkdir -p $(POWER_BUILD)/cases
	@test -f $(POWER_BUILD)/run/load.saif -a -f $(POWER_BUILD)/run/idle.saif || { \
	  echo "FAIL  no activity from an idle-power run in $(POWER_BUILD)/run"; exit 1; }
	@set -e; expect() { log=$(POWER_BUILD)/cases/$$case.log; \
	  if python3 scripts/idle_power.py $(POWER_NETLIST) --odb $(POWER_ODB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	      --work $(POWER_BUILD)/cases/$$case "$$@" > $$log 2>&1; then \
	    echo "FAIL  $$case: the check passed"; exit 1; fi; \
	  grep -q "$$reason" $$log || { echo "FAIL  $$case: stopped for another reason"; tail -5 $$log; exit 1; }; \
	  echo "PASS  $$case: $$reason"; }; \
	case=windows_swapped; reason="FAIL  idle power: idle is"; \
	  expect --load-saif $(POWER_BUILD)/run/idle.saif --idle-saif $(POWER_BUILD)/run/load.saif; \
	case=idle_without_activity; reason="does not run through the idle window"; \
	  sed -E -f tests/cases/idle_power/no_activity.sed $(POWER_BUILD)/run/idle.saif > $(POWER_BUILD)/cases/silent.saif; \
	  expect --load-saif $(POWER_BUILD)/run/load.saif --idle-saif $(POWER_BUILD)/cases/silent.saif

# Four-state reset, SLVT share, utilization and the clock tree, layers and transition
OWN_BUILD         := build/own_checks
SLVT_NETLIST      ?= $(FLOW_BUILD)/6_final.v
UTIL_START_ODB    ?= $(FLOW_BUILD)/2_floorplan.odb
UTIL_FINAL_ODB    ?= $(FLOW_BUILD)/6_final.odb
CLOCK_TREE_DB     ?= $(FLOW_BUILD)/6_final.odb
CLOCK_TREE_SPEF   ?= $(FLOW_BUILD)/6_final.spef
CLOCK_LAYERS_DB   ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SLEW_DB     ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SLEW_SPEF   ?= $(SIGNOFF_OUT)/parasitics/SS.spef
CLOCK_SLEW_REPORT ?= $(OWN_BUILD)/clock_transition_SS.rpt
OWN_CASES         := tests/cases

.PHONY: four-state check-four-state-cases check-slvt check-utilization clock-tree check-clock-layers check-clock-transition own-checks check-own-cases

four-state:
	scripts/check_four_state.sh

check-slvt:
	$(OPENROAD) -python scripts/check_slvt.py $(SLVT_NETLIST) $(DESIGN)

check-utilization:
	$(OPENROAD) -python scripts/check_utilization.py $(UTIL_START_ODB) $(UTIL_FINAL_ODB)

clock-tree:
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) $(OPENROAD) scripts/report_clock_tree.tcl

check-clock-layers:
	$(OPENROAD) -python scripts/check_clock_layers.py $(CLOCK_LAYERS_DB)

# The sign-off command judges clock slew at TT only, so the 40 ps limit at SS
# is checked here, on the sign-off run's extraction of this database and with
# the clock gate copies of the sequential Liberty that the reports read
check-clock-transition: | libs
	@test -s $(CLOCK_SLEW_SPEF) || { \
	  echo "FAIL  clock transition at SS: no sign-off extraction $(CLOCK_SLEW_SPEF)"; exit 1; }
	@grep -qs "$$(sha256sum < $(CLOCK_SLEW_DB) | cut -d' ' -f1)" $(SIGNOFF_OUT)/report.json || { \
	  echo "FAIL  clock transition at SS: no sign-off run in $(SIGNOFF_OUT) read $(CLOCK_SLEW_DB)"; exit 1; }
	@$(MAKE) --no-print-directory -s $(call handoff_libs,$(SLOW_LIBS))
	CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) CLOCK_SLEW_REPORT=$(CLOCK_SLEW_REPORT) \
	SLOW_LIBS="$(call handoff_libs,$(SLOW_LIBS))" $(OPENROAD) scripts/check_clock_transition.tcl

# The non-leaf clock nets routed alone on the global routes, then judged by
# the clock layer check: an analysis, not a stage of the flow
CLOCK_ALONE := $(FLOW_BUILD)/clock_alone
.PHONY: clock-layers-alone
clock-layers-alone: $(FLOW_BUILD)/5_global_repair.odb
	mkdir -p $(CLOCK_ALONE)
	$(OPENROAD) -python scripts/clock_tree_alone.py $< $(CLOCK_ALONE)/in.odb
	CLOCK_ALONE_IN=$(CLOCK_ALONE)/in.odb CLOCK_ALONE_OUT=$(CLOCK_ALONE)/routed.odb \
	  $(OPENROAD) -log $(CLOCK_ALONE)/route.log flow/route_clock_alone.tcl
	$(OPENROAD) -python scripts/check_clock_layers.py $(CLOCK_ALONE)/routed.odb

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; for check in four-state check-slvt check-utilization clock-tree check-clock-layers check-clock-transition \
	    scan-flush idle-power; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; echo "PASS  own checks"

# Each bad input must fail its check for the stated reason
check-four-state-cases:
	@mkdir -p $(OWN_BUILD)/cases
	@set -e; for case in gate_without_reset launch_valid_unreset no_sweep_after_reset fault_valid_unreset; do \
	  case $$case in gate_without_reset) reason="gate of clk_scoreboard is closed in core reset";; \
	    launch_valid_unreset) reason="launch_valid is x";; no_sweep_after_reset) reason="gated clock clk_translate is x";; \
	    fault_valid_unreset) reason="gated clock clk_scoreboard is x";; esac; \
	  log=$(OWN_BUILD)/cases/$$case.log; \
	  if scripts/check_four_state.sh --order together $(OWN_CASES)/four_state/$$case.patch > $$log 2>&1; then \
	    echo "FAIL  $$case: the check passed"; exit 1; fi; \
	  grep -q -- "$$reason" $$log || { echo "FAIL  $$case: stopped for another reason"; tail -5 $$log; exit 1; }; \
	  echo "PASS  $$case: $$reason"; done

check-own-cases: check-four-state-cases
	@mkdir -p $(OWN_BUILD)/cases
	@set -e; expect() { log=$(OWN_BUILD)/cases/$$case.log; \
	  if "$$@" > $$log 2>&1; then echo "FAIL  $$case: the check passed"; exit 1; fi; \
	  grep -q -- "$$reason" $$log || { echo "FAIL  $$case: stopped for another reason"; tail -5 $$log; exit 1; }; \
	  echo "PASS  $$case: $$reason"; }; \
	case=slvt_heavy; reason="FAIL  SLVT share 80.00%"; \
	  expect $(OPENROAD) -python scripts/check_slvt.py $(OWN_CASES)/slvt/slvt_heavy.v slvt_heavy; \
	case=lvt_to_slvt; reason="FAIL  SLVT share"; \
	  sed -E -f $(OWN_CASES)/slvt/lvt_to_slvt.sed $(SLVT_NETLIST) > $(OWN_BUILD)/cases/lvt_to_slvt.v; \
	  expect $(OPENROAD) -python scripts/check_slvt.py $(OWN_BUILD)/cases/lvt_to_slvt.v $(DESIGN); \
	case=final_as_start; reason="FAIL  starting utilization"; \
	  expect $(OPENROAD) -python scripts/check_utilization.py $(UTIL_FINAL_ODB) $(UTIL_FINAL_ODB); \
	case=buffers_added; reason="FAIL  final utilization"; \
	  $(OPENROAD) -python $(OWN_CASES)/utilization/add_buffers.py $(UTIL_FINAL_ODB) \
	    $(OWN_BUILD)/cases/buffers_added.odb > $(OWN_BUILD)/cases/add_buffers.log 2>&1; \
	  expect $(OPENROAD) -python scripts/check_utilization.py $(UTIL_START_ODB) $(OWN_BUILD)/cases/buffers_added.odb; \
	case=no_tree; reason="no clock tree"; \
	  expect env CLOCK_TREE_DB=$(UTIL_START_ODB) CLOCK_TREE_SPEF= $(OPENROAD) scripts/report_clock_tree.tcl; \
	case=no_clock_nets; reason="no parasitics for"; \
	  expect env CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(OWN_CASES)/clock_tree/no_clock_nets.spef \
	    $(OPENROAD) scripts/report_clock_tree.tcl; \
	case=trunk_m3; reason="below M5: trunk M3"; \
	  expect $(OPENROAD) -python scripts/check_clock_layers.py $(OWN_CASES)/clock_layers/$$case.def clk; \
	case=gate_output_m2; reason="below M5: gated M2"; \
	  expect $(OPENROAD) -python scripts/check_clock_layers.py $(OWN_CASES)/clock_layers/$$case.def clk; \
	case=trunk_unrouted; reason="1 non-leaf clock nets have no wire"; \
	  expect $(OPENROAD) -python scripts/check_clock_layers.py $(OWN_CASES)/clock_layers/$$case.def clk; \
	$(OPENROAD) -python scripts/check_clock_layers.py $(OWN_CASES)/clock_layers/trunk_m6.def clk \
	  > $(OWN_BUILD)/cases/trunk_m6.log 2>&1 || { echo "FAIL  trunk_m6: the good trunk fails"; exit 1; }; \
	echo "PASS  trunk_m6: the M6 trunk passes"; \
	repair=$(OWN_CASES)/clock_layer_repair; \
	for case in added stranger unparsed; do \
	  case $$case in added) reason="added: Corner Spacing on M3";; \
	    stranger) reason="added violation without a rerouted net";; unparsed) reason="line not understood";; esac; \
	  expect python3 scripts/clock_layers_drc.py $$repair/input.rpt $$repair/$$case.rpt $$repair/rerouted.txt \
	    $(OWN_BUILD)/cases/$$case.nets $(OWN_BUILD)/cases/$$case.keepout $(OWN_BUILD)/cases/$$case.pairs; done; \
	python3 scripts/clock_layers_drc.py $$repair/input.rpt $$repair/same.rpt $$repair/rerouted.txt \
	  $(OWN_BUILD)/cases/same.nets $(OWN_BUILD)/cases/same.keepout $(OWN_BUILD)/cases/same.pairs \
	  > $(OWN_BUILD)/cases/same.log 2>&1 || { echo "FAIL  same: an unchanged check fails"; exit 1; }; \
	echo "PASS  same: an unchanged check passes"; \
	for case in router_box_cut router_stranger; do \
	  case $$case in router_box_cut) reason="box not understood";; \
	    router_stranger) reason="a violation without a rerouted net";; esac; \
	  expect $(OPENROAD) -python $$repair/router_report.py $$repair/$$case.rpt $$repair/rerouted.txt; done; \
	$(OPENROAD) -python $$repair/router_report.py $$repair/router.rpt $$repair/rerouted.txt \
	  > $(OWN_BUILD)/cases/router.log 2>&1 || { echo "FAIL  router: a good router report fails"; exit 1; }; \
	grep -q "^partners: VSS u_translate._2131_$$" $(OWN_BUILD)/cases/router.log && \
	  grep -q "^obstructed: M4 84.5280 2.9800 84.5460 3.0060$$" $(OWN_BUILD)/cases/router.log || \
	  { echo "FAIL  router: partners or blocked box not taken"; exit 1; }; \
	echo "PASS  router: partners and the box against a blockage taken"; \
	case=clock_nets_doubled; reason="clock pins over 40 ps"; \
	  python3 $(OWN_CASES)/clock_transition/scale_clock_nets.py 2 $(CLOCK_SLEW_SPEF) $(OWN_BUILD)/cases/$$case.spef \
	    > $(OWN_BUILD)/cases/scale_clock_nets.log 2>&1 || { \
	    echo "FAIL  $$case: $$(tail -1 $(OWN_BUILD)/cases/scale_clock_nets.log)"; exit 1; }; \
	  expect $(MAKE) --no-print-directory check-clock-transition CLOCK_SLEW_SPEF=$(OWN_BUILD)/cases/$$case.spef \
	    CLOCK_SLEW_REPORT=$(OWN_BUILD)/cases/$$case.rpt

# Every result from a clean checkout: the flow to GDS, the sign-off command
# and the project's own checks. It takes hours and runs outside CI.
SIGNOFF_OUT ?= build/signoff/mtu

signoff:
	$(MAKE) gds image-final
	@status=0; signoff run signoff/mtu.toml -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-own-cases check-scan-cases check-power-cases || status=1; \
	exit $$status

# Hand-off reports
include flow/reports.mk

# Hand-off views
include flow/views.mk
