# Netlist simulations

NETLIST ?= build/flow/results/ihp-sg13g2/scampi/base/6_final.v
BUILD ?= build
PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp
OPENROAD ?= openroad
NETSIM_TIMEOUT ?= 900
NETSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NETSIM := $(BUILD)/netsim

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_IO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: netsim-models scan-shift scan-shift-fault xcheck xcheck-fault
netsim-models scan-shift scan-shift-fault xcheck xcheck-fault: SHELL := /bin/bash

# Copy the kit's cell models without their timing blocks. The timing checks
# drive the cells' delayed pins, so those pins are renamed to the ports
# themselves. The clock gate is left out for its model in tb/models.
netsim-models:
	@mkdir -p $(NETSIM)/models
	@test -r $(KIT_CELLS)/sg13g2_stdcell.v && test -r $(KIT_IO) || \
	  { echo "netsim: FAIL no cell models under $(PDK_ROOT)"; exit 1; }
	@{ printf '`ifndef CELL_Q_DELAY\n`define CELL_Q_DELAY\n`endif\n'; \
	  sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' -e 's/delayed_//g' \
	    -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf `CELL_Q_DELAY (\2, /' \
	    -e '/^module sg13g2_slgcp_1 /,/^endmodule/d' $(KIT_CELLS)/sg13g2_stdcell.v; } > $(NETSIM)/models/cells.v
	@undelayed=$$(awk '/^module/ { name = $$2; state = 0; delay = 0; gate = 0 } \
	    /ihp_(dff|latch)/ { state = 1 } /CELL_Q_DELAY \(/ { delay = 1 } /GCLK/ { gate = 1 } \
	    /^endmodule/ { if (state && !delay && !gate) print name }' $(NETSIM)/models/cells.v); \
	  if [ -n "$$undelayed" ] || grep -q 'delayed_\|specify\|^module sg13g2_slgcp_1 ' $(NETSIM)/models/cells.v; then \
	    echo "netsim: FAIL the kit's cell models no longer have the expected form $$undelayed"; exit 1; fi
	@{ awk '/^module sg13g2_(Corner|Filler)/,/^endmodule/' $(KIT_IO); \
	  printf 'module bondpad_70x70 (input pad);\nendmodule\n'; } > $(NETSIM)/models/io_cells.v
	@echo "netsim: cell models in $(NETSIM)/models, $$(grep -c '^module' $(NETSIM)/models/cells.v) cells"

# the kit's model of every SRAM in a netlist
netsim_srams = $(addprefix $(KIT_SRAM)/,$(addsuffix .v,$(sort $(shell grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $(1) 2>/dev/null))))

# Compile a testbench with a netlist: top, netlist, output. The SRAM models
# are those of NETLIST, because make expands a recipe before it runs it, and
# a fault copy of the netlist does not exist yet at that point; each fault
# copy holds the same SRAMs.
# Every flop and latch output gets 10 ps. With zero delay, a flop whose
# clock passes more buffers than its neighbour's samples the neighbour's new
# value in the same time step, and bits are lost along the clock tree.
define netsim_compile
	@test -r $(2) || { echo "netsim: FAIL no netlist $(2)"; exit 1; }
	@rm -f $(3)
	@echo "netsim: compiling $(1) with $(2)"
	@$(IVERILOG) -g2012 -DFUNCTIONAL '-DCELL_Q_DELAY=#0.01' -s $(1) -o $(3) \
	  $(NETSIM_ROOT)/tb/$(1).sv $(2) $(NETSIM)/models/cells.v $(KIT_CELLS)/sg13g2_udp.v \
	  $(NETSIM)/models/io_cells.v $(wildcard $(NETSIM_ROOT)/tb/models/*.v) \
	  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(call netsim_srams,$(NETLIST)) > $(3).log 2>&1 || \
	  { cat $(3).log; echo "netsim: FAIL $(1) does not compile with $(2)"; exit 1; }
endef

# Run a compiled testbench: compiled file, log, file of plusargs. A time-out
# or a crash stops the target.
define netsim_run
	@echo "netsim: running $(1)"
	@set -o pipefail; timeout $(NETSIM_TIMEOUT) nice -n 5 $(VVP) -n $(1) $$(cat $(3)) 2>&1 | tee $(2) || \
	  { echo "netsim: FAIL $(1) stopped before its verdict"; exit 1; }
endef

# Trace the chains of a netlist into a folder: netlist, folder.
define netsim_trace
	@mkdir -p $(2)
	@echo "netsim: tracing the scan chains of $(1)"
	@SCAN_NETLIST=$(1) SCAN_ARGS=$(2)/chains.args SCAN_ORDER=$(2)/chains.order \
	  timeout $(NETSIM_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit $(NETSIM_ROOT)/scripts/scan_chains.tcl \
	  > $(2)/trace.log 2>&1 || echo "netsim: the tracer stopped with an error"; grep '^scan_chains:' $(2)/trace.log
endef

# Scan shift

scan-shift: netsim-models
	$(call netsim_trace,$(NETLIST),$(NETSIM)/scan)
	@grep -q '^scan_chains: PASS' $(NETSIM)/scan/trace.log && test -s $(NETSIM)/scan/chains.args || \
	  { echo "scan-shift: FAIL the chains could not be traced, see $(NETSIM)/scan/trace.log"; exit 1; }
	$(call netsim_compile,scan_shift_tb,$(NETLIST),$(NETSIM)/scan/scan_shift.vvp)
	$(call netsim_run,$(NETSIM)/scan/scan_shift.vvp,$(NETSIM)/scan/run.log,$(NETSIM)/scan/chains.args)
	@grep -qx 'SCAN SHIFT PASS' $(NETSIM)/scan/run.log && ! grep -q 'FAIL' $(NETSIM)/scan/run.log || \
	  { echo "scan-shift: FAIL"; exit 1; }
	@echo "scan-shift: PASS, every chain delivers its marker after exactly its length"

# Both halves of the check must fail on a copy of the netlist with one chain
# cut in the middle: the tracer on its structure, and the simulation, which
# keeps the lengths traced on the good netlist.
CUT_CHAIN ?= 2

scan-shift-fault: netsim-models
	$(call netsim_trace,$(NETLIST),$(NETSIM)/scan)
	@grep -q '^scan_chains: PASS' $(NETSIM)/scan/trace.log && test -s $(NETSIM)/scan/chains.args || \
	  { echo "scan-shift-fault: FAIL the good netlist's chains could not be traced"; exit 1; }
	@mkdir -p $(NETSIM)/fault
	@length=$$(sed -n 's/.*+chain_length_$(CUT_CHAIN)=\([0-9]*\).*/\1/p' $(NETSIM)/scan/chains.args); \
	  test -n "$$length" || { echo "scan-shift-fault: FAIL no chain $(CUT_CHAIN)"; exit 1; }; \
	  $(PYTHON) $(NETSIM_ROOT)/scripts/netlist_fault.py --netlist $(NETLIST) --out $(NETSIM)/fault/cut_chain.v \
	    cut-chain --order $(NETSIM)/scan/chains.order --chain $(CUT_CHAIN) --position $$((length / 2))
	$(call netsim_trace,$(NETSIM)/fault/cut_chain.v,$(NETSIM)/fault/trace)
	@if grep -q '^scan_chains: PASS' $(NETSIM)/fault/trace/trace.log; then \
	  echo "scan-shift-fault: FAIL the tracer passed a cut chain"; exit 1; fi
	@grep -q '^scan_chains: FAIL chain $(CUT_CHAIN) has 0 next stages' $(NETSIM)/fault/trace/trace.log || \
	  { echo "scan-shift-fault: FAIL the tracer failed, but not on the cut in chain $(CUT_CHAIN)"; exit 1; }
	@echo "scan-shift-fault: the tracer finds the cut in chain $(CUT_CHAIN), as it must"
	$(call netsim_compile,scan_shift_tb,$(NETSIM)/fault/cut_chain.v,$(NETSIM)/fault/scan_shift.vvp)
	$(call netsim_run,$(NETSIM)/fault/scan_shift.vvp,$(NETSIM)/fault/scan_shift.log,$(NETSIM)/scan/chains.args)
	@grep -qx 'SCAN SHIFT FAIL' $(NETSIM)/fault/scan_shift.log && \
	  grep -q '^scan_shift: FAIL chain $(CUT_CHAIN),' $(NETSIM)/fault/scan_shift.log && \
	  test $$(grep -c '^scan_shift: PASS chain' $(NETSIM)/fault/scan_shift.log) -eq 3 || \
	  { echo "scan-shift-fault: FAIL the simulation did not fail on chain $(CUT_CHAIN) alone"; exit 1; }
	@echo "scan-shift-fault: PASS, the simulation fails on the cut chain $(CUT_CHAIN) alone, as it must"

# Unknowns after reset

xcheck: netsim-models
	@mkdir -p $(NETSIM)/xcheck
	$(call netsim_compile,xcheck_tb,$(NETLIST),$(NETSIM)/xcheck/xcheck.vvp)
	$(call netsim_run,$(NETSIM)/xcheck/xcheck.vvp,$(NETSIM)/xcheck/run.log,/dev/null)
	@grep -qx 'XCHECK PASS' $(NETSIM)/xcheck/run.log && ! grep -q 'FAIL' $(NETSIM)/xcheck/run.log || \
	  { echo "xcheck: FAIL"; exit 1; }
	@echo "xcheck: PASS, no control output is unknown after reset"

# The check must fail on a copy of the netlist whose rd_valid register has
# lost its reset.
xcheck-fault: netsim-models
	@mkdir -p $(NETSIM)/fault
	@$(PYTHON) $(NETSIM_ROOT)/scripts/netlist_fault.py --netlist $(NETLIST) --out $(NETSIM)/fault/lost_reset.v \
	  drop-reset --port rd_valid
	$(call netsim_compile,xcheck_tb,$(NETSIM)/fault/lost_reset.v,$(NETSIM)/fault/xcheck.vvp)
	$(call netsim_run,$(NETSIM)/fault/xcheck.vvp,$(NETSIM)/fault/xcheck.log,/dev/null)
	@grep -qx 'XCHECK FAIL' $(NETSIM)/fault/xcheck.log && \
	  grep -q '^xcheck: FAIL rd_valid is ' $(NETSIM)/fault/xcheck.log || \
	  { echo "xcheck-fault: FAIL the check did not find rd_valid unknown"; exit 1; }
	@echo "xcheck-fault: PASS, the check fails on the register without reset, as it must"
