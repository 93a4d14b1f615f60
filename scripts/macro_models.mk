# SRAM model comparison

BUILD ?= build
IVERILOG ?= iverilog
VVP ?= vvp
MACRO_MODELS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_MODELS := $(BUILD)/macro_models
MACRO_MODEL_NAMES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
MACRO_MODEL_CYCLES ?= 200000
MACRO_MODEL_SEED ?= 1
MACRO_MODEL_TIMEOUT ?= 600
MACRO_MODEL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACRO_MODEL_OWN ?= $(MACRO_MODELS_ROOT)/tb/macros

.PHONY: macro-models macro-models-fault
macro-models macro-models-fault: SHELL := /bin/bash

# Compare the own model of a macro with the kit's, cycle by cycle: macro,
# own model, folder. The kit's top module is renamed in a copy in the build
# folder, so that both can stand in one testbench. The log ends with the
# testbench's verdict line, and a time-out or crash writes its own.
define macro_models_compare
	@mkdir -p $(3)
	@test -r $(MACRO_MODEL_KIT)/$(1).v && test -r $(MACRO_MODEL_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v && test -r $(2) || \
	  { echo "macro_models: FAIL $(1), a model is missing"; exit 1; }
	@sed 's/^module $(1)\b/module kit_$(1)/' $(MACRO_MODEL_KIT)/$(1).v > $(3)/kit_$(1).v
	@test $$(grep -c '^module kit_$(1) ' $(3)/kit_$(1).v) -eq 1 || \
	  { echo "macro_models: FAIL the kit's model of $(1) no longer has the expected form"; exit 1; }
	@words=$$(echo $(1) | sed 's/^RM_IHPSG13_1P_\([0-9]*\)x.*/\1/'); \
	  bits=$$(echo $(1) | sed 's/^RM_IHPSG13_1P_[0-9]*x\([0-9]*\)_.*/\1/'); \
	  echo "macro_models: compiling $(1) against $(2)"; \
	  $(IVERILOG) -g2012 -DFUNCTIONAL -DMACRO=$(1) -DKIT_MACRO=kit_$(1) -DMACRO_WORDS=$$words -DMACRO_BITS=$$bits \
	    -s macro_models_tb -o $(3)/$(1).vvp $(MACRO_MODELS_ROOT)/tb/macro_models_tb.sv $(2) $(3)/kit_$(1).v \
	    $(MACRO_MODEL_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(3)/$(1).compile.log 2>&1 || \
	  { cat $(3)/$(1).compile.log; echo "macro_models: FAIL $(1) does not compile"; exit 1; }
	@start=$$(date +%s); set -o pipefail; \
	  timeout $(MACRO_MODEL_TIMEOUT) $(VVP) -n $(3)/$(1).vvp +cycles=$(MACRO_MODEL_CYCLES) +seed=$(MACRO_MODEL_SEED) 2>&1 | \
	    tee $(3)/$(1).log || echo "macro_models: FAIL $(1) stopped before its verdict" | tee -a $(3)/$(1).log; \
	  echo "macro_models: $(1) took $$(( $$(date +%s) - start )) s"
endef

macro-models:
	@rm -rf $(MACRO_MODELS)/compare
	$(call macro_models_compare,RM_IHPSG13_1P_512x32_c2_bm_bist,$(MACRO_MODEL_OWN)/RM_IHPSG13_1P_512x32_c2_bm_bist.v,$(MACRO_MODELS)/compare)
	$(call macro_models_compare,RM_IHPSG13_1P_64x64_c2_bm_bist,$(MACRO_MODEL_OWN)/RM_IHPSG13_1P_64x64_c2_bm_bist.v,$(MACRO_MODELS)/compare)
	$(call macro_models_compare,RM_IHPSG13_1P_1024x64_c2_bm_bist,$(MACRO_MODEL_OWN)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v,$(MACRO_MODELS)/compare)
	@failed=""; \
	  for macro in $(MACRO_MODEL_NAMES); do \
	    grep -q "^macro_models: PASS $$macro, $(MACRO_MODEL_CYCLES) cycles compared$$" $(MACRO_MODELS)/compare/$$macro.log && \
	      ! grep -q 'FAIL' $(MACRO_MODELS)/compare/$$macro.log || failed="$$failed $$macro"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "macro-models: FAIL, own model differs from the kit's:$$failed"; exit 1; fi
	@echo "macro-models: PASS, every own SRAM model matches the kit's at A_DOUT in every cycle"

# The check must fail on a copy of the edge macro's own model that writes
# bit 7 whatever the bit mask says, and on that bit alone.
FAULT_MACRO := RM_IHPSG13_1P_64x64_c2_bm_bist

macro-models-fault:
	@rm -rf $(MACRO_MODELS)/fault
	@mkdir -p $(MACRO_MODELS)/fault
	@sed 's/^\(\s*wire \[63:0\] mask = \)\(.*\);$$/\1(\2) | 64'"'"'h80;/' $(MACRO_MODEL_OWN)/$(FAULT_MACRO).v \
	  > $(MACRO_MODELS)/fault/$(FAULT_MACRO).v
	@grep -q "| 64'h80;" $(MACRO_MODELS)/fault/$(FAULT_MACRO).v || \
	  { echo "macro-models-fault: FAIL the own model of $(FAULT_MACRO) no longer has its mask line"; exit 1; }
	$(call macro_models_compare,$(FAULT_MACRO),$(MACRO_MODELS)/fault/$(FAULT_MACRO).v,$(MACRO_MODELS)/fault)
	@grep -q '^macro_models: FAIL $(FAULT_MACRO), [0-9]* of $(MACRO_MODEL_CYCLES) cycles differ, differing bits 0*80$$' \
	  $(MACRO_MODELS)/fault/$(FAULT_MACRO).log || \
	  { echo "macro-models-fault: FAIL the check did not fail on mask bit 7 alone"; exit 1; }
	@echo "macro-models-fault: PASS, the check fails on the ignored mask bit 7 alone, as it must"
