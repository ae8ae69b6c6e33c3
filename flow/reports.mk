# Hand-off reports of the final database, with the sign-off extraction

SIGNOFF_OUT     ?= build/signoff/mtu
HANDOFF         := $(FLOW_BUILD)/reports/handoff
HANDOFF_LIB_DIR := $(FLOW_BUILD)/lib/handoff
REPORT_PATHS    ?= 10
REPORT_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
REPORT_CASES    := build/reports_cases
# Development only: placement estimates stand in for the sign-off SPEF
REPORT_ESTIMATE ?=

.PHONY: reports report-excerpt check-reports-cases

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift every gated register would go untimed. The reports read copies of the
# sequential Liberty in which the condition of the gate's falling arc is
# dropped, as sign-off times them.
handoff_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(HANDOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(HANDOFF_LIB_DIR)
	perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$$1/g' $< > $@
	@! cmp -s $< $@ || { echo "FAIL  no clock gate arc found in $<"; rm -f $@; exit 1; }

# The database is taken as it stands, since the extraction belongs to it.
# Sign-off lists each input with its SHA-256 in report.json, so its SPEF is
# of this database only if the database's hash is there. Every part then
# runs and writes its report, and the target fails at the end if one of them
# failed, the clock layer check included.
reports: $(call handoff_libs,$(SLOW_LIBS) $(FAST_LIBS)) | libs
	@test -s $(FLOW_BUILD)/6_final.odb || { echo "FAIL  no final database $(FLOW_BUILD)/6_final.odb"; exit 1; }
	@mkdir -p $(HANDOFF) $(LOGS)
	@rm -f $(HANDOFF)/*.rpt
	@if [ -z "$(REPORT_ESTIMATE)" ]; then \
	  for corner in SS FF; do test -s $(REPORT_SPEF_DIR)/$$corner.spef || { \
	    echo "FAIL  no sign-off extraction: $(REPORT_SPEF_DIR)/$$corner.spef is missing; run signoff on this database first (SIGNOFF_OUT=$(SIGNOFF_OUT))"; exit 1; }; done; \
	  test -s $(SIGNOFF_OUT)/report.json || { \
	    echo "FAIL  $(SIGNOFF_OUT)/report.json is missing, so the sign-off run did not finish"; exit 1; }; \
	  grep -q "$$(sha256sum < $(FLOW_BUILD)/6_final.odb | cut -d' ' -f1)" $(SIGNOFF_OUT)/report.json || { \
	    echo "FAIL  the sign-off run in $(SIGNOFF_OUT) read another database than $(FLOW_BUILD)/6_final.odb"; exit 1; }; \
	fi
	@failed=""; \
	for mode in func shift; do for pair in slow:SS fast:FF; do \
	  role=$${pair%:*}; corner=$${pair#*:}; \
	  spef=$(if $(REPORT_ESTIMATE),placement,$(REPORT_SPEF_DIR)/$$corner.spef); \
	  echo "timing $$mode $$corner"; \
	  SIGNOFF_ROLE=$$role REPORT_MODE=$$mode REPORT_SPEF=$$spef REPORT_DIR=$(HANDOFF) REPORT_PATHS=$(REPORT_PATHS) \
	  SLOW_LIBS="$(call handoff_libs,$(SLOW_LIBS))" FAST_LIBS="$(call handoff_libs,$(FAST_LIBS))" \
	    $(OPENROAD) flow/reports.tcl > $(LOGS)/reports_$${mode}_$$corner.log 2>&1 || { \
	    echo "FAIL  timing $$mode $$corner, see $(LOGS)/reports_$${mode}_$$corner.log"; failed="$$failed timing_$${mode}_$$corner"; }; \
	done; done; \
	echo "clock tree"; \
	CLOCK_TREE_DB=$(FLOW_BUILD)/6_final.odb CLOCK_TREE_SPEF=$(if $(REPORT_ESTIMATE),,$(REPORT_SPEF_DIR)/SS.spef) \
	  $(OPENROAD) scripts/report_clock_tree.tcl > $(HANDOFF)/clock_tree.rpt 2> $(LOGS)/reports_clock_tree.log || { \
	  echo "FAIL  clock tree, see $(HANDOFF)/clock_tree.rpt"; failed="$$failed clock_tree"; }; \
	echo "clock layers"; \
	$(OPENROAD) -python scripts/check_clock_layers.py $(FLOW_BUILD)/6_final.odb \
	  > $(HANDOFF)/clock_layers.rpt 2> $(LOGS)/reports_clock_layers.log || { \
	  echo "FAIL  clock layers: $$(grep -m1 '^FAIL' $(HANDOFF)/clock_layers.rpt)"; failed="$$failed clock_layers"; }; \
	if [ -n "$$failed" ]; then echo "FAIL  reports in $(HANDOFF):$$failed"; exit 1; fi; \
	echo "PASS  reports in $(HANDOFF)"

report-excerpt:
	@$(PYTHON_EXE) scripts/report_excerpt.py $(HANDOFF)

# The excerpt passes on the reports and fails on each bad copy of them
check-reports-cases:
	@test -d $(HANDOFF) || { echo "FAIL  no reports in $(HANDOFF): run make reports first"; exit 1; }
	@mkdir -p $(REPORT_CASES)
	@$(PYTHON_EXE) scripts/report_excerpt.py $(HANDOFF) > $(REPORT_CASES)/intact.log 2>&1 || { \
	  echo "FAIL  intact: the excerpt fails on $(HANDOFF)"; tail -3 $(REPORT_CASES)/intact.log; exit 1; }
	@echo "PASS  intact: the excerpt reads $(HANDOFF)"
	@set -e; expect() { log=$(REPORT_CASES)/$$case.log; \
	  if $(PYTHON_EXE) scripts/report_excerpt.py $(REPORT_CASES)/$$case > $$log 2>&1; then \
	    echo "FAIL  $$case: the excerpt passed"; exit 1; fi; \
	  grep -q -- "$$reason" $$log || { echo "FAIL  $$case: stopped for another reason"; tail -3 $$log; exit 1; }; \
	  echo "PASS  $$case: $$(grep -m1 -- "$$reason" $$log)"; }; \
	case=truncated; reason="setup_func_SS.rpt ends early"; \
	  rm -rf $(REPORT_CASES)/$$case; cp -r $(HANDOFF) $(REPORT_CASES)/$$case; \
	  sed -f tests/cases/reports/truncated.sed $(HANDOFF)/setup_func_SS.rpt > $(REPORT_CASES)/$$case/setup_func_SS.rpt; \
	  expect
