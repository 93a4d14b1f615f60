# Sort port check with several corners

SORT_PORT_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
SORT_PORT_PARASITICS ?= $(FINAL_PARASITICS)
SORT_PORT_CORNERS ?= slow typ fast

# Timing alone reads the same at any thread count, so the check takes four.
SORT_PORT_THREADS ?= 4

SORT_PORT_STEM = $(basename $(notdir $(SORT_PORT_DATABASE)))_sort_port
SORT_PORT_ALONE_LOGS = $(foreach corner,$(SORT_PORT_CORNERS),$(FLOW_LOGS)/$(SORT_PORT_STEM)_$(corner).log)
SORT_PORT_COMPARE = tclsh $(FLOW_ROOT)/scripts/sort_port_compare.tcl

.PHONY: sort-port-check sort-port-check-fault

# One session with the flow's settings: log name, corners, and 1 to time the
# sort port by flow/sort_port.tcl. The session fails unless its log reaches the script's last line.
sort_port_session = $(ORFS) NUM_CORES=$(SORT_PORT_THREADS) RUN_SCRIPT=$(FLOW_ROOT)/scripts/sort_port_check.tcl \
	RUN_LOG_NAME_STEM=$(1) FUNC_SCAN_SDC_FILE=$(FLOW_ROOT)/constraints/func_scan.sdc \
	SORT_CHECK_DATABASE=$(SORT_PORT_DATABASE) SORT_CHECK_PARASITICS=$(SORT_PORT_PARASITICS) \
	SORT_CHECK_CORNERS="$(2)" SORT_CHECK_DATA_CHECKS=$(3) run && \
	grep -q "^sort_port_check: done" $(FLOW_LOGS)/$(1).log

# each corner alone, on the committed constraints
define sort_port_alone
	@for corner in $(SORT_PORT_CORNERS); do \
	  echo "$@: $$corner corner alone"; \
	  $(call sort_port_session,$(SORT_PORT_STEM)_$$corner,$$corner,0) || \
	    { echo "$@: the $$corner session failed, see $(FLOW_LOGS)/$(SORT_PORT_STEM)_$$corner.log"; exit 1; }; \
	done
endef

# The session of several corners must read every sort output's slack as the
# sessions of one corner do.
sort-port-check:
	@echo "$@: corners $(SORT_PORT_CORNERS) together, with flow/sort_port.tcl"
	@$(call sort_port_session,$(SORT_PORT_STEM)_corners,$(SORT_PORT_CORNERS),1) || \
	  { echo "$@: the session failed, see $(FLOW_LOGS)/$(SORT_PORT_STEM)_corners.log"; exit 1; }
	$(sort_port_alone)
	$(SORT_PORT_COMPARE) $(FLOW_LOGS)/$(SORT_PORT_STEM)_corners.log $(SORT_PORT_ALONE_LOGS)

# Without flow/sort_port.tcl, sort_clk takes one source latency for every
# corner, and the comparison must fail on the slacks.
SORT_PORT_FAULT_LOG = $(FLOW_LOGS)/$(SORT_PORT_STEM)_fault_compare.log
sort-port-check-fault:
	@echo "$@: corners $(SORT_PORT_CORNERS) together, without flow/sort_port.tcl"
	@$(call sort_port_session,$(SORT_PORT_STEM)_fault,$(SORT_PORT_CORNERS),0) || \
	  { echo "$@: the session failed, see $(FLOW_LOGS)/$(SORT_PORT_STEM)_fault.log"; exit 1; }
	$(sort_port_alone)
	@if $(SORT_PORT_COMPARE) $(FLOW_LOGS)/$(SORT_PORT_STEM)_fault.log $(SORT_PORT_ALONE_LOGS) > $(SORT_PORT_FAULT_LOG) 2>&1; then \
	  cat $(SORT_PORT_FAULT_LOG); echo "$@: the comparison passed the session without the data checks"; exit 1; \
	elif grep -q "^sort_port_compare: FAIL, .* differ by more than 5 ps" $(SORT_PORT_FAULT_LOG); then \
	  cat $(SORT_PORT_FAULT_LOG); echo "$@: the comparison failed on the slacks, as it must"; \
	else \
	  cat $(SORT_PORT_FAULT_LOG); echo "$@: the comparison failed, but not on the slacks"; exit 1; \
	fi
