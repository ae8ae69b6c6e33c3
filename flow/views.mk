# Hand-off views of mtu, built from the final database

VIEWS      := $(FLOW_BUILD)/views
VIEWS_WORK := $(FLOW_BUILD)/views_work
FINAL_DB   := $(FLOW_BUILD)/6_final.odb

VIEW_GDS      := $(VIEWS)/$(DESIGN).gds
VIEW_NETLISTS := $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_pg.v
VIEW_SPEF     := $(VIEWS)/$(DESIGN).spef
VIEW_SDCS     := $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
VIEW_LEF      := $(VIEWS)/$(DESIGN).lef
VIEW_MODELS   := $(VIEWS)/$(DESIGN)_$(SLOW_TAG).lib $(VIEWS)/$(DESIGN)_$(TYPICAL_TAG).lib \
                 $(VIEWS)/$(DESIGN)_$(FAST_TAG).lib

.PHONY: views check-views check-views-cases

views: $(VIEW_GDS) $(VIEW_NETLISTS) $(VIEW_SPEF) $(VIEW_SDCS) $(VIEW_LEF) $(VIEW_MODELS)

# GDS with fill, the file that sign-off judges
$(VIEW_GDS): $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Netlists, with and without supply pins, as the final step wrote them
$(VIEWS)/$(DESIGN).v: $(FINAL_DB)
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/6_final.v $@

$(VIEWS)/$(DESIGN)_pg.v: $(FINAL_DB)
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/6_final_pg.v $@

$(VIEW_SPEF): $(FINAL_DB) flow/views_spef.tcl flow/load.tcl | libs
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_spef.log flow/views_spef.tcl
	@grep -q '^\*D_NET' $@ || { echo "$@ holds no routed net"; rm -f $@; exit 1; }

# SDC by mode, measured on the extracted layout
$(VIEWS)/$(DESIGN)_%.sdc: $(FINAL_DB) $(VIEW_SPEF) flow/views_sdc.tcl flow/load.tcl $(CONSTRAINTS) | libs
	@mkdir -p $(VIEWS_WORK)
	VIEW_MODE=$* VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEWS_WORK) $(OPENROAD) -log $(LOGS)/views_sdc_$*.log flow/views_sdc.tcl

$(VIEW_LEF): $(FINAL_DB) flow/views_lef.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_DIR=$(VIEWS) $(OPENROAD) -log $(LOGS)/views_lef.log flow/views_lef.tcl

# Timing models, one session a corner. The derated Liberty and SPEF copies
# take several hundred MB a corner and go once the model is written.
$(VIEWS)/$(DESIGN)_$(SLOW_TAG).lib:    VIEW_ROLE := slow
$(VIEWS)/$(DESIGN)_$(TYPICAL_TAG).lib: VIEW_ROLE := typical
$(VIEWS)/$(DESIGN)_$(FAST_TAG).lib:    VIEW_ROLE := fast

$(VIEW_MODELS): $(FINAL_DB) $(VIEW_SPEF) flow/views_derate.tcl flow/views_model.tcl flow/load.tcl $(CONSTRAINTS) | libs
	@mkdir -p $(VIEWS_WORK)
	SIGNOFF_ROLE=$(VIEW_ROLE) VIEW_DERATED=$(VIEWS_WORK)/$(VIEW_ROLE) VIEW_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/views_derate_$(VIEW_ROLE).log flow/views_derate.tcl
	SIGNOFF_ROLE=$(VIEW_ROLE) VIEW_DERATED=$(VIEWS_WORK)/$(VIEW_ROLE) VIEW_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/views_model_$(VIEW_ROLE).log flow/views_model.tcl
	rm -rf $(VIEWS_WORK)/$(VIEW_ROLE)

# The views against the database they came from
check-views:
	$(OPENROAD) -python scripts/check_views.py $(FINAL_DB) $(VIEWS)

# Each bad view must fail the check for the stated reason
VIEW_CASES := tests/cases/views

check-views-cases:
	@mkdir -p $(VIEWS_WORK)/cases
	@set -e; expect() { log=$(VIEWS_WORK)/cases/$$case.log; \
	  python3 $(VIEW_CASES)/bad_view.py $$case $${source:-$$view} $(VIEWS_WORK)/cases/$$(basename $$view) \
	    > $$log 2>&1 || { echo "FAIL  $$case: no bad view written"; tail -5 $$log; exit 1; }; \
	  if $(OPENROAD) -python scripts/check_views.py $(FINAL_DB) $(VIEWS) \
	      --replace $(VIEWS_WORK)/cases/$$(basename $$view) >> $$log 2>&1; then \
	    echo "FAIL  $$case: the check passed"; exit 1; fi; \
	  grep -q -- "$$reason" $$log || { echo "FAIL  $$case: stopped for another reason"; tail -5 $$log; exit 1; }; \
	  echo "PASS  $$case: $$(grep -m1 -- "$$reason" $$log)"; }; \
	case=lef_pin_dropped; view=$(VIEW_LEF); reason="FAIL  LEF pins: missing desc_valid"; expect; \
	case=lef_pin_moved; view=$(VIEW_LEF); reason="FAIL  LEF pin launch_valid: side"; expect; \
	case=lef_power_dropped; view=$(VIEW_LEF); reason="FAIL  LEF pins: missing VSS"; expect; \
	case=model_port_dropped; view=$(VIEWS)/$(DESIGN)_$(FAST_TAG).lib; reason="FAIL  $(FAST_TAG) model ports: .*missing desc_valid"; expect; \
	case=model_setup_scaled; view=$(VIEWS)/$(DESIGN)_$(SLOW_TAG).lib; reason="FAIL  $(SLOW_TAG) setup: .* worst desc_valid"; expect; \
	case=model_output_scaled; view=$(VIEWS)/$(DESIGN)_$(SLOW_TAG).lib; reason="FAIL  $(SLOW_TAG) clock to output: .* worst launch_valid"; expect; \
	case=model_truncated; view=$(VIEWS)/$(DESIGN)_$(TYPICAL_TAG).lib; reason="FAIL  $(TYPICAL_TAG) model could not be read"; expect; \
	case=model_corners_mixed; view=$(VIEWS)/$(DESIGN)_$(FAST_TAG).lib; source=$(VIEWS)/$(DESIGN)_$(SLOW_TAG).lib; \
	  reason="FAIL  $(FAST_TAG) clock to output earlier than $(TYPICAL_TAG) on 0 of"; expect
