# SCAMPI-SRT power checks

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_RESULTS ?= $(POWER_ROOT)/build/flow/results/ihp-sg13g2/scampi/base
POWER_BUILD ?= $(POWER_ROOT)/build/power

NETLIST ?= $(POWER_RESULTS)/6_final.v
ODB ?= $(POWER_RESULTS)/6_final.odb
SPEF ?= $(POWER_RESULTS)/6_final.spef
DEF ?= $(POWER_RESULTS)/6_final.def
IR_DIR ?= $(POWER_ROOT)/build/signoff/scampi/ir
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_bm_bist.lef)

CURRENT_DENSITY = python3 $(POWER_ROOT)/scripts/current_density.py --lef $(TECH_LEF)
DENSITY_CASE = $(POWER_ROOT)/tests/cases/current_density_overload
DENSITY_FAULT = $(POWER_BUILD)/fault/density

.PHONY: power-windows power-windows-fault current-density current-density-fault

# counter clear and BIST against the workload, on the final netlist
power-windows:
	NETLIST=$(NETLIST) ODB=$(ODB) SPEF=$(SPEF) POWER_BUILD=$(POWER_BUILD) \
	  bash $(POWER_ROOT)/scripts/power_windows.sh

# supply current density from sign-off's current files
current-density:
	$(CURRENT_DENSITY) --ir-dir $(IR_DIR) --def $(DEF) --cell-lef $(CELL_LEFS)

# The check must fail on the committed case, whose one Metal5 segment is
# overloaded, and on copies with an unreadable line and with a segment on a
# layer without a limit. With that segment relieved it must pass.
current-density-fault:
	@rm -rf $(DENSITY_FAULT) && mkdir -p $(DENSITY_FAULT)
	@for variant in relieved unreadable limitless; do cp -r $(DENSITY_CASE) $(DENSITY_FAULT)/$$variant; done
	@sed -i 's/,0\.002500$$/,0.002000/' $(DENSITY_FAULT)/relieved/VDD.current.csv
	@sed -i '4s/,0\.000250$$/,0.000250 A/' $(DENSITY_FAULT)/unreadable/VDD.current.csv
	@echo "GatPoly,1.000,10.000,GatPoly,2.000,10.000,0.000010" >> $(DENSITY_FAULT)/limitless/VSS.current.csv
	@status=0; \
	for variant in overload:"FAIL 1 of 18 segments" relieved:PASS unreadable:"line not read" limitless:"GatPoly has no DCCURRENTDENSITY"; do \
	  name=$${variant%%:*}; expected=$${variant#*:}; \
	  if [ $$name = overload ]; then folder=$(DENSITY_CASE); else folder=$(DENSITY_FAULT)/$$name; fi; \
	  $(CURRENT_DENSITY) --ir-dir $$folder --def $$folder/layout.def > $(DENSITY_FAULT)/$$name.log 2>&1; result=$$?; \
	  if [ $$name = relieved ]; then wanted=0; else wanted=1; fi; \
	  if [ $$result -eq $$wanted ] && grep -q "^current_density: .*$$expected" $(DENSITY_FAULT)/$$name.log; then \
	    echo "current-density-fault: $$name: exit $$result, $$(grep -m1 "$$expected" $(DENSITY_FAULT)/$$name.log), as it must"; \
	  else \
	    cat $(DENSITY_FAULT)/$$name.log; echo "current-density-fault: $$name: exit $$result, expected $$wanted with '$$expected'"; status=1; \
	  fi; \
	done; \
	exit $$status

# The check must fail on two clear windows built from the last power-windows
# run: one with every counter macro given the activity of the one being
# cleared, which is the clear of all eight at once, and one without the cells
# whose names begin with an underscore, whose activity Verilator leaves out
# unless told otherwise.
WINDOWS_FAULT = $(POWER_BUILD)/fault/windows

power-windows-fault:
	@rm -rf $(WINDOWS_FAULT)/eight $(WINDOWS_FAULT)/sparse && mkdir -p $(WINDOWS_FAULT)/eight $(WINDOWS_FAULT)/sparse
	@for variant in eight sparse; do for name in workload clear bist; do \
	  cp $(POWER_BUILD)/windows/$$name.sim.log $(POWER_BUILD)/windows/$$name.saif $(WINDOWS_FAULT)/$$variant/ || exit 1; \
	done; done
	@awk 'function counter(line) { return line ~ /^    \(INSTANCE .*u_count_[ab]\.u_macro$$/ } \
	  NR == FNR { if (counter($$0)) { inside = 1; body = ""; next } \
	    if (inside && $$0 == "    )") { inside = 0; if (always) { kept = body; found = 1 } always = 0; next } \
	    if (inside) { body = body $$0 "\n"; if ($$0 ~ /^ *\(A_MEN \(T0 0\)/) always = 1 } next } \
	  FNR == 1 && !found { print "no counter macro enabled throughout the window" > "/dev/stderr"; exit 1 } \
	  counter($$0) { print; printf "%s", kept; skip = 1; copies++; next } \
	  skip && $$0 == "    )" { skip = 0 } \
	  !skip { print } \
	  END { if (copies != 8) { print "found " copies " counter macros, expected 8" > "/dev/stderr"; exit 1 } }' \
	  $(POWER_BUILD)/windows/clear.saif $(POWER_BUILD)/windows/clear.saif > $(WINDOWS_FAULT)/eight/clear.saif
	@awk '/^    \(INSTANCE _/ { skip = 1; dropped++; next } \
	  skip { if ($$0 == "    )") skip = 0; next } { print } \
	  END { if (dropped == 0) { print "no cell name begins with an underscore" > "/dev/stderr"; exit 1 } }' \
	  $(POWER_BUILD)/windows/clear.saif > $(WINDOWS_FAULT)/sparse/clear.saif
	@status=0; \
	for variant in eight:"FAIL a window draws more than the workload" sparse:"FAIL clear: activity covers under"; do \
	  name=$${variant%%:*}; expected=$${variant#*:}; \
	  if POWER_SIMULATE=0 POWER_WINDOWS=$(WINDOWS_FAULT)/$$name NETLIST=$(NETLIST) ODB=$(ODB) SPEF=$(SPEF) POWER_BUILD=$(POWER_BUILD) \
	      bash $(POWER_ROOT)/scripts/power_windows.sh > $(WINDOWS_FAULT)/$$name.log 2>&1; then \
	    cat $(WINDOWS_FAULT)/$$name.log; echo "power-windows-fault: $$name: the check passed"; status=1; \
	  elif grep -rq "^power_windows: $$expected" $(WINDOWS_FAULT)/$$name.log $(WINDOWS_FAULT)/$$name/clear.power.log; then \
	    grep -h "^power_windows: workload [0-9]\|counter macros enabled\|activity on\|FAIL" $(WINDOWS_FAULT)/$$name.log $(WINDOWS_FAULT)/$$name/clear.power.log | sort -u; \
	    echo "power-windows-fault: $$name: the check failed, as it must"; \
	  else \
	    cat $(WINDOWS_FAULT)/$$name.log; echo "power-windows-fault: $$name: the check failed, but not with '$$expected'"; status=1; \
	  fi; \
	done; \
	exit $$status

# Static drop per rail at peak and at 1.25 times peak, its worst place and
# maps, current density by layer, cut and kind of conductor, and the current
# of each core supply pad, all read from sign-off's IR run
SUPPLY_BUILD ?= $(POWER_ROOT)/build/supply
SUPPLY_FIGURES = $(or $(PYTHON_EXE),python3) $(POWER_ROOT)/scripts/supply_figures.py --lef $(TECH_LEF) --cell-lef $(CELL_LEFS)

.PHONY: supply-figures supply-figures-fault

supply-figures:
	@mkdir -p $(SUPPLY_BUILD)
	$(SUPPLY_FIGURES) --ir-dir $(IR_DIR) --def $(DEF) --out $(SUPPLY_BUILD)

# The figures must not come from a voltage file cut in the middle of a line.
# The copy of the IR folder links every other file.
SUPPLY_FAULT = $(POWER_BUILD)/fault/supply

supply-figures-fault:
	@rm -rf $(SUPPLY_FAULT) && mkdir -p $(SUPPLY_FAULT)/signoff/ir $(SUPPLY_FAULT)/out
	@for file in $(IR_DIR)/*; do ln -s $$file $(SUPPLY_FAULT)/signoff/ir/; done
	@for file in $(IR_DIR)/../report.json $(IR_DIR)/../activity; do ln -s $$(readlink -f $$file) $(SUPPLY_FAULT)/signoff/; done
	@rm $(SUPPLY_FAULT)/signoff/ir/VSS.voltage.csv
	@half=$$(( $$(wc -l < $(IR_DIR)/VSS.voltage.csv) / 2 )); \
	  { head -n $$half $(IR_DIR)/VSS.voltage.csv; sed -n "$$((half + 1))p" $(IR_DIR)/VSS.voltage.csv | cut -c1-20; } \
	  > $(SUPPLY_FAULT)/signoff/ir/VSS.voltage.csv
	@if $(SUPPLY_FIGURES) --ir-dir $(SUPPLY_FAULT)/signoff/ir --def $(DEF) --out $(SUPPLY_FAULT)/out > $(SUPPLY_FAULT)/run.log 2>&1; then \
	  cat $(SUPPLY_FAULT)/run.log; echo "supply-figures-fault: the figures were written from a cut voltage file"; exit 1; \
	elif grep -q "^supply_figures: FAIL VSS.voltage.csv:[0-9]*: line not read" $(SUPPLY_FAULT)/run.log; then \
	  grep "^supply_figures: FAIL" $(SUPPLY_FAULT)/run.log; echo "supply-figures-fault: the figures were refused on the cut line, as they must be"; \
	else \
	  cat $(SUPPLY_FAULT)/run.log; echo "supply-figures-fault: the figures failed, but not on the cut line"; exit 1; \
	fi
	@test ! -e $(SUPPLY_FAULT)/out/figures.rst || { echo "supply-figures-fault: figures were written"; exit 1; }
