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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/ci-function

ci-layout:
	$(MAKE) ci-flow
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
