# Readout port clear after a soft reset, from the ev_clk edge at the pin

READOUT_RESET_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
READOUT_RESET_PARASITICS ?= $(FINAL_PARASITICS)
READOUT_RESET_CORNERS ?= slow typ fast

# SCAMPI-SRT interface, Resets
READOUT_RESET_BOUND ?= 15.0

.PHONY: readout-reset-bound readout-reset-bound-fault

readout_reset_session = $(ORFS) NUM_CORES=4 RUN_SCRIPT=$(FLOW_ROOT)/scripts/readout_reset_bound.tcl \
	RUN_LOG_NAME_STEM=6_final_readout_reset_$(1)$(3) BOUND_CORNER=$(1) BOUND_NS=$(2) \
	BOUND_DATABASE=$(READOUT_RESET_DATABASE) BOUND_PARASITICS=$(READOUT_RESET_PARASITICS) run

# each corner in a session of its own
readout-reset-bound:
	@for corner in $(READOUT_RESET_CORNERS); do \
	  echo "$@: $$corner corner"; \
	  $(call readout_reset_session,$$corner,$(READOUT_RESET_BOUND),) > /dev/null 2>&1; \
	  grep "^readout_reset_bound:" $(FLOW_LOGS)/6_final_readout_reset_$$corner.log; \
	  grep -q "^readout_reset_bound: done" $(FLOW_LOGS)/6_final_readout_reset_$$corner.log || \
	    { echo "$@: the $$corner session failed, see $(FLOW_LOGS)/6_final_readout_reset_$$corner.log"; exit 1; }; \
	done

# A bound of 1 ns must fail at the slow corner on the figure itself.
readout-reset-bound-fault:
	@echo "$@: slow corner against a bound of 1 ns"
	@$(call readout_reset_session,slow,1.0,_fault) > /dev/null 2>&1; \
	log=$(FLOW_LOGS)/6_final_readout_reset_slow_fault.log; \
	grep "^readout_reset_bound:" $$log; \
	if grep -q "^readout_reset_bound: done" $$log; then \
	  echo "$@: the check passed a bound of 1 ns"; exit 1; \
	elif grep -q "^readout_reset_bound: FAIL slow corner, .* over the bound of 1.0 ns" $$log; then \
	  echo "$@: the check failed on the bound, as it must"; \
	else \
	  echo "$@: the check failed, but not on the bound"; exit 1; \
	fi
