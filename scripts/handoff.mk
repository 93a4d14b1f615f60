# Hand-off views

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_RESULTS ?= $(HANDOFF_ROOT)/build/flow/results/ihp-sg13g2/scampi/base
HANDOFF_PARASITICS ?= $(HANDOFF_ROOT)/build/signoff/scampi/parasitics
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-read handoff-fault
handoff handoff-views handoff-read handoff-fault: SHELL := /bin/bash

handoff:
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/scripts/handoff.mk handoff-views handoff-read \
	  HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	  HANDOFF_VIEWS=$(HANDOFF_BUILD)/views HANDOFF_LOGS=$(HANDOFF_BUILD)/logs
	@cd $(HANDOFF_BUILD)/views && \
	  { echo "# scampi_chip hand-off views from $(HANDOFF_RESULTS)"; \
	    echo "# database 6_final.odb sha256 $$(sha256sum $(HANDOFF_RESULTS)/6_final.odb | cut -c1-64)"; \
	    echo "# file bytes sha256"; \
	    for file in $$(ls | grep -v '^manifest.txt$$'); do \
	      echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64)"; done; } > manifest.txt
	@cat $(HANDOFF_BUILD)/views/manifest.txt
	@echo "handoff: PASS every view read back, listed in $(HANDOFF_BUILD)/views/manifest.txt"

# Write every view into HANDOFF_VIEWS from the final database and sign-off's
# parasitics. The clock trees are built, so each mode's constraints go out
# with the clocks propagated.
handoff-views:
	@for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/scampi_chip.gds \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef); do \
	  test -f $$file || { echo "handoff: FAIL no $$file"; exit 1; }; done
	rm -rf $(HANDOFF_VIEWS) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/scampi_chip.gds $(HANDOFF_VIEWS)/scampi_chip.gds
	{ echo "# scampi_chip func mode: constraints/func.sdc and constraints/func_scan.sdc"; \
	  echo "set ::clock_tree_built 1"; \
	  cat $(HANDOFF_ROOT)/constraints/func.sdc $(HANDOFF_ROOT)/constraints/func_scan.sdc; } > $(HANDOFF_VIEWS)/scampi_chip_func.sdc
	{ echo "# scampi_chip shift mode: constraints/shift.sdc"; \
	  echo "set ::clock_tree_built 1"; \
	  cat $(HANDOFF_ROOT)/constraints/shift.sdc; } > $(HANDOFF_VIEWS)/scampi_chip_shift.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_VIEWS)/scampi_chip_$$corner.spef || exit 1; done
	@echo "handoff: abstract and netlists"
	@HANDOFF_DATABASE=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/handoff_views.tcl \
	  > $(HANDOFF_LOGS)/views.log 2>&1; status=$$?; grep "^handoff_views:" $(HANDOFF_LOGS)/views.log; \
	  [ $$status -eq 0 ] && grep -q "wrote scampi_chip.v and" $(HANDOFF_LOGS)/views.log || \
	  { tail -20 $(HANDOFF_LOGS)/views.log; echo "handoff: FAIL the abstract and netlists, see $(HANDOFF_LOGS)/views.log"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: timing model at $$corner"; \
	  HANDOFF_DATABASE=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_CORNER=$$corner \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/handoff_model.tcl \
	    > $(HANDOFF_LOGS)/model_$$corner.log 2>&1; status=$$?; \
	  grep "^handoff_model:\|^worst slack" $(HANDOFF_LOGS)/model_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^handoff_model: wrote" $(HANDOFF_LOGS)/model_$$corner.log || \
	    { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; echo "handoff: FAIL the model at $$corner, see $(HANDOFF_LOGS)/model_$$corner.log"; exit 1; }; \
	done

# Read every view back with a tool that uses it: OpenSTA takes the netlist,
# the parasitics, the constraints and the models of each corner, and KLayout
# the GDS and the abstract. Each SPEF is read with the func constraints, and
# the shift constraints once more with the slow corner.
HANDOFF_READS := slow_1p08V_125C:func typ_1p20V_25C:func fast_1p32V_m40C:func slow_1p08V_125C:shift

handoff-read:
	@failed=0; \
	for read in $(HANDOFF_READS); do \
	  corner=$${read%%:*}; mode=$${read#*:}; \
	  HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    sta -no_init -exit $(HANDOFF_ROOT)/scripts/handoff_read_timing.tcl > $(HANDOFF_LOGS)/read_$${corner}_$$mode.log 2>&1; \
	  grep "^handoff_read:\|^worst slack" $(HANDOFF_LOGS)/read_$${corner}_$$mode.log; \
	  grep -q "^handoff_read: PASS $$corner $$mode$$" $(HANDOFF_LOGS)/read_$${corner}_$$mode.log || \
	    { tail -5 $(HANDOFF_LOGS)/read_$${corner}_$$mode.log; echo "handoff: FAIL reading $$corner $$mode"; failed=1; }; \
	done; \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_read_layout.py --gds $(HANDOFF_VIEWS)/scampi_chip.gds \
	  --lef $(HANDOFF_VIEWS)/scampi_chip.lef --netlist $(HANDOFF_VIEWS)/scampi_chip.pg.v 2>&1 | tee $(HANDOFF_LOGS)/read_layout.log; \
	grep -q "^handoff_read: PASS GDS and LEF" $(HANDOFF_LOGS)/read_layout.log || { echo "handoff: FAIL reading the GDS or LEF"; failed=1; }; \
	[ $$failed -eq 0 ]

# The reading must fail on a copy of the views whose slow corner SPEF is cut
# in half, on one whose abstract has lost a pin, and on one whose GDS has a
# signal port labelled on TopMetal2. Only the files of the three copies that
# change are written; the others are linked.
HANDOFF_FAULT = $(HANDOFF_BUILD)/fault

# Judge one fault case from its log: the reading must fail, with the wanted
# line. Arguments: case, the bad input, the wanted line, what it must fail on.
define handoff_judge
if grep -q "^handoff_read: PASS" $(HANDOFF_FAULT)/$(1).log; then \
	  echo "handoff-fault: $(1): the reading passed $(2)"; status=1; \
	elif grep -q "$(3)" $(HANDOFF_FAULT)/$(1).log; then \
	  grep "^handoff_read: FAIL" $(HANDOFF_FAULT)/$(1).log; echo "handoff-fault: $(1): the reading failed on $(4), as it must"; \
	else \
	  tail -5 $(HANDOFF_FAULT)/$(1).log; echo "handoff-fault: $(1): the reading failed, but not on $(4)"; status=1; \
	fi
endef

handoff-fault:
	@test -f $(HANDOFF_BUILD)/views/manifest.txt || { echo "handoff-fault: FAIL no views, run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/spef $(HANDOFF_FAULT)/lef $(HANDOFF_FAULT)/label
	@for variant in spef lef label; do for file in $(HANDOFF_BUILD)/views/*; do \
	  ln -s $$file $(HANDOFF_FAULT)/$$variant/; done; done
	@rm $(HANDOFF_FAULT)/spef/scampi_chip_slow_1p08V_125C.spef $(HANDOFF_FAULT)/lef/scampi_chip.lef $(HANDOFF_FAULT)/label/scampi_chip.gds
	@$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_label_fault.py --gds $(HANDOFF_BUILD)/views/scampi_chip.gds \
	  --port ev_clk --out $(HANDOFF_FAULT)/label/scampi_chip.gds
	@spef=$(HANDOFF_BUILD)/views/scampi_chip_slow_1p08V_125C.spef; \
	  head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(HANDOFF_FAULT)/spef/scampi_chip_slow_1p08V_125C.spef
	@awk '/^  PIN rd_ready$$/ { skip = 1 } !skip { print } /^  END rd_ready$$/ { skip = 0 }' \
	  $(HANDOFF_BUILD)/views/scampi_chip.lef > $(HANDOFF_FAULT)/lef/scampi_chip.lef
	@status=0; \
	HANDOFF_VIEWS=$(HANDOFF_FAULT)/spef HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODE=func \
	  sta -no_init -exit $(HANDOFF_ROOT)/scripts/handoff_read_timing.tcl > $(HANDOFF_FAULT)/spef.log 2>&1; \
	$(call handoff_judge,spef,a SPEF cut in half,^handoff_read: FAIL slow_1p08V_125C func: SPEF,the cut SPEF); \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_read_layout.py --gds $(HANDOFF_FAULT)/lef/scampi_chip.gds \
	  --lef $(HANDOFF_FAULT)/lef/scampi_chip.lef --netlist $(HANDOFF_FAULT)/lef/scampi_chip.pg.v > $(HANDOFF_FAULT)/lef.log 2>&1; \
	$(call handoff_judge,lef,an abstract without rd_ready,^handoff_read: FAIL LEF: pins \['rd_ready'\] missing,the missing pin); \
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_read_layout.py --gds $(HANDOFF_FAULT)/label/scampi_chip.gds \
	  --lef $(HANDOFF_FAULT)/label/scampi_chip.lef --netlist $(HANDOFF_FAULT)/label/scampi_chip.pg.v > $(HANDOFF_FAULT)/label.log 2>&1; \
	$(call handoff_judge,label,a port labelled on TopMetal2,^handoff_read: FAIL GDS: port ev_clk is labelled on 134/25,the TopMetal2 label); \
	exit $$status

# Pinout table

PINOUT_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
PINOUT_OUT ?= $(HANDOFF_ROOT)/doc/pinout.rst
PINOUT_COMMIT ?= $(shell git -C $(HANDOFF_ROOT) rev-parse --short HEAD)

.PHONY: pinout pinout-fault
pinout pinout-fault: SHELL := /bin/bash

pinout:
	@test -f $(PINOUT_DATABASE) || { echo "pinout: FAIL no database $(PINOUT_DATABASE)"; exit 1; }
	@mkdir -p $(HANDOFF_BUILD)/logs
	@PINOUT_DATABASE=$(PINOUT_DATABASE) PINOUT_OUT=$(PINOUT_OUT) PINOUT_COMMIT=$(PINOUT_COMMIT) \
	  PINOUT_DATABASE_SHA256=$$(sha256sum $(PINOUT_DATABASE) | cut -c1-64) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/pinout.tcl \
	  > $(HANDOFF_BUILD)/logs/pinout.log 2>&1; status=$$?; grep "^pinout:" $(HANDOFF_BUILD)/logs/pinout.log; \
	  [ $$status -eq 0 ] && grep -q "^pinout: PASS" $(HANDOFF_BUILD)/logs/pinout.log || \
	  { tail -5 $(HANDOFF_BUILD)/logs/pinout.log; echo "pinout: FAIL see $(HANDOFF_BUILD)/logs/pinout.log"; exit 1; }

# The table must be refused for a copy of the database with the ports of an
# east and a south pad swapped and the east side's VSS pad removed.
PINOUT_FAULT = $(HANDOFF_BUILD)/fault/pinout

pinout-fault:
	@rm -rf $(PINOUT_FAULT) && mkdir -p $(PINOUT_FAULT)
	@PINOUT_DATABASE=$(PINOUT_DATABASE) PINOUT_FAULT_DATABASE=$(PINOUT_FAULT)/fault.odb \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/pinout_fault.tcl \
	  > $(PINOUT_FAULT)/make.log 2>&1; grep "^pinout_fault:" $(PINOUT_FAULT)/make.log
	@test -f $(PINOUT_FAULT)/fault.odb || { tail -5 $(PINOUT_FAULT)/make.log; echo "pinout-fault: FAIL no fault database"; exit 1; }
	@if PINOUT_DATABASE=$(PINOUT_FAULT)/fault.odb PINOUT_OUT=$(PINOUT_FAULT)/pinout.rst PINOUT_COMMIT=fault \
	    PINOUT_DATABASE_SHA256=fault openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/scripts/pinout.tcl \
	    > $(PINOUT_FAULT)/pinout.log 2>&1 && grep -q "^pinout: PASS" $(PINOUT_FAULT)/pinout.log; then \
	  echo "pinout-fault: FAIL the pinout passed the fault copy"; exit 1; fi
	@grep "^pinout: FAIL" $(PINOUT_FAULT)/pinout.log
	@test ! -e $(PINOUT_FAULT)/pinout.rst || { echo "pinout-fault: FAIL a table was written"; exit 1; }
	@for expected in "spi_mosi: pad u_pad_rd_ready is on the east side, and its interface on the south side" \
	    "rd_ready: pad u_pad_spi_mosi is on the south side, and its interface on the east side" \
	    "east side has 1 VDD and 0 VSS pads" "85 pads, the specification has 86"; do \
	  grep -q "^pinout: FAIL $$expected" $(PINOUT_FAULT)/pinout.log || \
	    { echo "pinout-fault: FAIL no error '$$expected'"; exit 1; }; \
	done
	@echo "pinout-fault: PASS the pinout refuses the swapped pads, the missing VSS pad and the count, as it must"
