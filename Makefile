# SCAMPI-SRT build

SHELL := /bin/bash
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/scampi.toml
JOBS ?= 4

.PHONY: all cases check-cases model-test bench mutants coverage function ci ci-function ci-layout

all: signoff

# reference model and directed cases
model-test:
	$(PYTHON) model/scampi_model.py --self-test

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r -q -x 'current_density_*' tests/cases $(BUILD)/cases

# sign-off function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

include flow/flow.mk
include scripts/netlist_sims.mk
include scripts/power.mk
include scripts/gds.mk
include scripts/handoff.mk
include scripts/macro_models.mk
include scripts/sort_port.mk
include scripts/readout_reset.mk

# Full build to the tapeout GDS, with the timing ECO on parasitics that
# sign-off extracted from the chip before it and the final ECO on those of
# the chip after it, then the whole sign-off and the project's own checks
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff/scampi
ECO_PARASITICS_OUT := $(BUILD)/signoff/eco-parasitics
ECO_FINAL_PARASITICS_OUT := $(BUILD)/signoff/eco-final-parasitics

.PHONY: signoff layout signoff-checks check-floorplan-final check-floorplan-final-fault

signoff: layout
	$(MAKE) --no-print-directory signoff-checks

# Extract an ECO's parasitics from the finished chip only when the database
# that the ECO starts from has changed. In a build that is already complete
# the finished chip is the ECO's result, whose parasitics would start the
# ECO again.
define eco_parasitics
	@sum=$$(sha256sum $(FLOW_RESULTS)/$(2) | cut -c1-64); \
	if [ -d $(1)/parasitics ] && [ "$$(cat $(1)/source.sha 2> /dev/null)" = "$$sum" ]; then \
	  echo "layout: parasitics in $(1) come from this $(2), kept"; \
	else \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --only parasitics -j $(SIGNOFF_JOBS) --out $(1) || true; \
	  echo "$$sum" > $(1)/source.sha; \
	fi
endef

layout:
	$(MAKE) --no-print-directory synth floorplan place cts grt route finish
	$(call eco_parasitics,$(ECO_PARASITICS_OUT),5_3_fillcell.odb)
	$(MAKE) --no-print-directory eco ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS_OUT)/parasitics
	$(MAKE) --no-print-directory finish gds-final
	$(call eco_parasitics,$(ECO_FINAL_PARASITICS_OUT),5_4_eco.odb)
	$(MAKE) --no-print-directory eco-final ECO_FINAL_PARASITICS=$(CURDIR)/$(ECO_FINAL_PARASITICS_OUT)/parasitics
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory finish gds-final

# Each check runs whatever the one before it gave, and the target fails at
# the end if any of them failed.
SIGNOFF_STEPS := cts-reports-final sort-port-check sort-port-check-fault readout-reset-bound readout-reset-bound-fault scan-shift scan-shift-fault xcheck xcheck-fault power-windows \
  current-density current-density-fault check-tm2 check-tm2-fault check-floorplan-final check-floorplan-final-fault

signoff-checks:
	@mkdir -p $(BUILD)/signoff
	@set +e; failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --record; \
	[ $$? -eq 0 ] || failed="$$failed signoff"; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; \
	  status=$$?; tail -n 15 $(BUILD)/signoff/$$step.log; \
	  [ $$status -eq 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every check passed"

check-floorplan-final:
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_DATABASE=$(FLOW_RESULTS)/6_final.odb CHECK_STAGE=final \
	  openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

# The final check must fail on a copy of the final database with one macro
# turned to R90.
FINAL_FAULT := $(BUILD)/flow/fault
check-floorplan-final-fault:
	@mkdir -p $(FINAL_FAULT)
	FLOW_RESULTS=$(FLOW_RESULTS) FAULT_SOURCE=$(FLOW_RESULTS)/6_final.odb FAULT_DATABASE=$(FINAL_FAULT)/final_rotated.odb \
	  FLOW_SCRIPTS=$(CURDIR)/flow openroad -no_init -exit $(CURDIR)/flow/rotate_macro.tcl
	@if FLOW_RESULTS=$(FLOW_RESULTS) CHECK_DATABASE=$(FINAL_FAULT)/final_rotated.odb CHECK_STAGE=final \
	    openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl > $(FINAL_FAULT)/final_rotated_check.log 2>&1; then \
	  cat $(FINAL_FAULT)/final_rotated_check.log; echo "check-floorplan-final-fault: the check passed a macro turned to R90"; exit 1; \
	elif grep -q "^FAIL orientation" $(FINAL_FAULT)/final_rotated_check.log; then \
	  grep "^FAIL" $(FINAL_FAULT)/final_rotated_check.log; echo "check-floorplan-final-fault: the check failed on the turned macro, as it must"; \
	else \
	  cat $(FINAL_FAULT)/final_rotated_check.log; echo "check-floorplan-final-fault: the check failed, but not on the orientation"; exit 1; \
	fi

# continuous integration: function and layout side by side
ci-function:
	$(MAKE) model-test
	$(MAKE) check-cases
	$(MAKE) macro-models macro-models-fault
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
