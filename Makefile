# SCAMPI-SRT build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/scampi.toml
JOBS ?= 4

.PHONY: all cases check-cases model-test bench mutants coverage function ci ci-function ci-layout

all: place

# reference model and directed cases
model-test:
	$(PYTHON) model/scampi_model.py --self-test

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# sign-off function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

include flow/flow.mk

# continuous integration: function and layout side by side
ci-function:
	$(MAKE) model-test
	$(MAKE) check-cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci-function

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

ci:
	mkdir -p $(BUILD)/ci
	@echo "ci: function checks and layout through global placement, side by side"
	@set +e; \
	$(MAKE) ci-function > $(BUILD)/ci/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-layout > $(BUILD)/ci/layout.log 2>&1 & layout_pid=$$!; \
	wait $$function_pid; function_rc=$$?; \
	wait $$layout_pid; layout_rc=$$?; \
	echo "ci: function log"; tail -n 60 $(BUILD)/ci/function.log; \
	echo "ci: layout log"; tail -n 60 $(BUILD)/ci/layout.log; \
	passed=0; failed=0; \
	if [ $$function_rc -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: function checks failed"; fi; \
	if [ $$layout_rc -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: layout checks failed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# trial synthesis at both lane counts, counted as sign-off counts logic_cells
TRIAL := $(BUILD)/trial
.PHONY: trial-synthesis
trial-synthesis:
	@for lanes in 4 2; do \
	  mkdir -p $(TRIAL)/lanes$$lanes; \
	  sed "s/^\( *localparam int LANES = \)[0-9]*;/\1$$lanes;/" rtl/scampi_pkg.sv > $(TRIAL)/lanes$$lanes/scampi_pkg.sv; \
	  echo "trial-synthesis: LANES = $$lanes"; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(CURDIR)/$(TRIAL) FLOW_VARIANT=lanes$$lanes NUM_CORES=2 \
	    SCAMPI_PACKAGE=$(CURDIR)/$(TRIAL)/lanes$$lanes/scampi_pkg.sv \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' synth > $(TRIAL)/lanes$$lanes.log 2>&1 || { tail -20 $(TRIAL)/lanes$$lanes.log; exit 1; }; \
	  { echo 'include = "signoff/scampi.limits.toml"'; echo 'design = "design.json"'; echo '[files]'; \
	    echo "synth = \"$(TRIAL)/results/ihp-sg13g2/scampi/lanes$$lanes/1_2_yosys.v\""; \
	    for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do \
	      echo '[[macro]]'; echo "name = \"$$macro\""; done; } > $(TRIAL)/lanes$$lanes.toml; \
	  signoff run $(TRIAL)/lanes$$lanes.toml --only size -v --out $(TRIAL)/lanes$$lanes.size > $(TRIAL)/lanes$$lanes.size.log 2>&1; \
	  grep -h "logic_cells\|synth_cells" $(TRIAL)/lanes$$lanes.size.log | sed "s/^/trial-synthesis: LANES = $$lanes: /"; \
	done
