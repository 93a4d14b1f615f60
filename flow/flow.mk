# SCAMPI-SRT physical flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 6

FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/scampi/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/scampi/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/scampi/$(FLOW_VARIANT)

# The platform appends its own list to DONT_USE_CELLS, which would bar the
# clock gate again, so the list is given on the command line.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# Every run uses the same six threads, so that results repeat, but for the
# final ECO below.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Keep a stage whose inputs did not change in content, and drop it and
# every later stage otherwise.
STAGE_STATE = tclsh $(FLOW_ROOT)/flow/stage_state.tcl $(FLOW_ROOT) $(FLOW_BUILD) $(FLOW_VARIANT)

# Run one of the flow's own scripts on a stage's database, with the flow's
# settings, and fail unless its log ends with the given word.
define flow_script
	$(ORFS) FLOW_REPORT_STAGE=$(1) SCAMPI_MODE=$(2) RUN_SCRIPT=$(FLOW_ROOT)/flow/$(3).tcl \
	  RUN_LOG_NAME_STEM=$(1)_$(3)_$(2) $(5) run
	@grep -q "$(4)" $(FLOW_LOGS)/$(1)_$(3)_$(2).log || \
	  { echo "$(3): $(2) mode failed on $(1), see $(FLOW_LOGS)/$(1)_$(3)_$(2).log"; exit 1; }
endef

.PHONY: synth floorplan place place-timing tree-trial tree-power tree-map cts cts-reports cts-reports-final grt grt-reports route eco eco-connect eco-final eco-route routed-reports finish ci-flow check-floorplan check-floorplan-fault early flow-picture layout-picture

synth:
	@$(STAGE_STATE) synth
	$(ORFS) synth
	@$(STAGE_STATE) done
	@mkdir -p $(FLOW_REPORTS)
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -exit $(FLOW_ROOT)/flow/synth_report.tcl \
	  > $(FLOW_REPORTS)/synth_cells.txt 2>&1
	@grep "^synth_report\|^FIGURE" $(FLOW_REPORTS)/synth_cells.txt

floorplan:
	@$(STAGE_STATE) floorplan
	$(ORFS) floorplan
	@$(STAGE_STATE) done

place:
	@$(STAGE_STATE) place
	$(ORFS) place
	@$(STAGE_STATE) done
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) place-timing flow-picture

place-timing:
	$(call flow_script,3_place,func,report_timing,report_timing: done)
	$(call flow_script,3_place,shift,report_timing,report_timing: done)
	@grep -h "^report_timing: .* setup\|^report_timing: .* cells\|^worst slack\|^tns\|^failing endpoints" $(FLOW_LOGS)/3_place_report_timing_*.log

cts:
	@$(STAGE_STATE) cts
	$(ORFS) cts
	cp $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_RESULTS)/4_cts_shift.sdc
	$(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run
	@grep -q "^shift_hold: done" $(FLOW_LOGS)/4_2_shift_hold.log || \
	  { echo "shift_hold: failed, see $(FLOW_LOGS)/4_2_shift_hold.log"; exit 1; }
	@$(STAGE_STATE) done
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) cts-reports

cts-reports:
	$(call flow_script,4_cts,func_slow,report_clocks,report_clocks: done)
	$(call flow_script,4_cts,func_fast,report_clocks,report_clocks: done)
	$(call flow_script,4_cts,shift_slow,report_clocks,report_clocks: done)
	@grep -h "^report_clocks:" $(FLOW_LOGS)/4_cts_report_clocks_*.log

# Tree builder trial on the placed chip, with the given settings (the flow's
# CTS_ARGS when none are given), balanced or not, without the rest of the
# tree stage
TREE_TRIAL_ARGS ?=
TREE_TRIAL_BALANCE ?= 1
TREE_TRIAL_NAME ?= trial
tree-trial:
	$(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/tree_trial.tcl RUN_LOG_NAME_STEM=3_place_tree_$(TREE_TRIAL_NAME) \
	  TREE_TRIAL_ARGS='$(TREE_TRIAL_ARGS)' TREE_TRIAL_BALANCE=$(TREE_TRIAL_BALANCE) run
	@grep -q "^tree_trial: done" $(FLOW_LOGS)/3_place_tree_$(TREE_TRIAL_NAME).log || \
	  { echo "tree_trial: failed, see $(FLOW_LOGS)/3_place_tree_$(TREE_TRIAL_NAME).log"; exit 1; }
	@grep "^tree_trial:" $(FLOW_LOGS)/3_place_tree_$(TREE_TRIAL_NAME).log

# power by group on the tree stage's database, to compare trees
tree-power:
	$(ORFS) FLOW_REPORT_STAGE=4_cts RUN_SCRIPT=$(FLOW_ROOT)/flow/tree_power.tcl RUN_LOG_NAME_STEM=4_cts_tree_power run
	@grep -q "^tree_power: done" $(FLOW_LOGS)/4_cts_tree_power.log || \
	  { echo "tree_power: failed, see $(FLOW_LOGS)/4_cts_tree_power.log"; exit 1; }
	@grep -A9 "^Group" $(FLOW_LOGS)/4_cts_tree_power.log

# map of the core registers' clock arrival at the slow corner, blue early
# and red late, on a stage's database (the tree stage by default)
TREE_MAP_STAGE ?= 4_cts
TREE_MAP_RANGE ?= 2.9 4.1
tree-map:
	@mkdir -p $(FLOW_BUILD)/pictures
	$(ORFS) FLOW_REPORT_STAGE=$(TREE_MAP_STAGE) TREE_MAP_DATA=$(FLOW_BUILD)/pictures/$(TREE_MAP_STAGE)_tree_map.txt \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/tree_map.tcl RUN_LOG_NAME_STEM=$(TREE_MAP_STAGE)_tree_map run
	@grep -q "^tree_map: done" $(FLOW_LOGS)/$(TREE_MAP_STAGE)_tree_map.log || \
	  { echo "tree_map: failed, see $(FLOW_LOGS)/$(TREE_MAP_STAGE)_tree_map.log"; exit 1; }
	$(or $(PYTHON_EXE),python3) $(FLOW_ROOT)/flow/tree_map.py $(FLOW_BUILD)/pictures/$(TREE_MAP_STAGE)_tree_map.txt \
	  $(FLOW_BUILD)/pictures/$(TREE_MAP_STAGE)_tree_map.png $(TREE_MAP_RANGE)

# timing on global routing's wires, one corner a session
grt-reports:
	$(call flow_script,5_1_grt,func_slow,report_grt,report_grt: done)
	$(call flow_script,5_1_grt,func_fast,report_grt,report_grt: done)
	@grep -h "^report_grt:\|^worst slack\|^tns" $(FLOW_LOGS)/5_1_grt_report_grt_*.log

# the same on the final chip, with the parasitics of the sign-off run
FINAL_PARASITICS ?= $(FLOW_ROOT)/build/signoff/scampi/parasitics
cts-reports-final:
	$(call flow_script,6_final,func_slow,report_clocks,report_clocks: done,REPORT_PARASITICS=$(FINAL_PARASITICS))
	$(call flow_script,6_final,func_fast,report_clocks,report_clocks: done,REPORT_PARASITICS=$(FINAL_PARASITICS))
	@grep -h "^report_clocks:" $(FLOW_LOGS)/6_final_report_clocks_*.log

# Global routing alone, to judge congestion and timing before detailed routing
grt:
	@$(STAGE_STATE) grt
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb
	@$(STAGE_STATE) done

route:
	@$(STAGE_STATE) route
	$(ORFS) route
	@$(STAGE_STATE) done

# Timing ECO on the routed chip, on the parasitics that sign-off extracted
# from the chip before it. The ECO starts again from the routed database
# each time, and its result takes the place of that database for finish.
ECO_PARASITICS ?= $(FLOW_ROOT)/build/signoff/eco-parasitics/parasitics
export ECO_SPEF_SLOW ?= $(ECO_PARASITICS)/slow_1p08V_125C.spef
export ECO_SPEF_FAST ?= $(ECO_PARASITICS)/fast_1p32V_m40C.spef

# Stage state removes an ECO's database when its inputs change, so a
# database that is still there is the ECO's kept result.
eco:
	@$(STAGE_STATE) eco
	@if [ -f $(FLOW_RESULTS)/5_4_eco.odb ]; then echo "eco: 5_4_eco.odb kept"; else \
	  $(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    FUNC_SCAN_SDC_FILE=$(FLOW_ROOT)/constraints/func_scan.sdc run && \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-connect; fi
	@$(STAGE_STATE) done

# Supply pins of the ECO's held cells, then the ECO's database in place of
# the routed one
eco-connect:
	$(ORFS) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_connect.tcl RUN_LOG_NAME_STEM=5_5_eco_connect run
	@grep -q "^eco_connect: done" $(FLOW_LOGS)/5_5_eco_connect.log || \
	  { echo "eco_connect: failed, see $(FLOW_LOGS)/5_5_eco_connect.log"; exit 1; }
	@grep "^eco_connect:" $(FLOW_LOGS)/5_5_eco_connect.log
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

# Final ECO on the timing ECO's database, on the parasitics that sign-off
# extracted from the chip after it, then its database in place of the
# routed one
export ECO_FINAL_PARASITICS ?= $(FLOW_ROOT)/build/signoff/eco-final-parasitics/parasitics

# The release chip's final ECO ran at eight threads, and its detailed routing
# repeats only at the same count.
ECO_FINAL_THREADS ?= 8

eco-final:
	@$(STAGE_STATE) ecofinal
	@if [ -f $(FLOW_RESULTS)/5_6_eco_final.odb ]; then echo "eco_final: 5_6_eco_final.odb kept"; else \
	  $(ORFS) NUM_CORES=$(ECO_FINAL_THREADS) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_6_eco_final \
	    FUNC_SCAN_SDC_FILE=$(FLOW_ROOT)/constraints/func_scan.sdc run && \
	  { grep -q "^eco_final: done" $(FLOW_LOGS)/5_6_eco_final.log || \
	    { echo "eco_final: failed, see $(FLOW_LOGS)/5_6_eco_final.log"; exit 1; }; } && \
	  grep "^eco_final:" $(FLOW_LOGS)/5_6_eco_final.log && \
	  cp $(FLOW_RESULTS)/5_6_eco_final.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_6_eco_final.sdc $(FLOW_RESULTS)/5_route.sdc; fi
	@$(STAGE_STATE) done

# Nets that the final ECO's router left with a marker, routed again
# (flow/eco_route.tcl), then its database in place of the routed one. Run
# L1's step ran at six threads, and its detailed routing repeats only at the
# same count.
ECO_ROUTE_THREADS ?= 6

eco-route:
	@$(STAGE_STATE) ecoroute
	@if [ -f $(FLOW_RESULTS)/5_7_eco_route.odb ]; then echo "eco_route: 5_7_eco_route.odb kept"; else \
	  $(ORFS) NUM_CORES=$(ECO_ROUTE_THREADS) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_7_eco_route run && \
	  { grep -q "^eco_route: done" $(FLOW_LOGS)/5_7_eco_route.log || \
	    { echo "eco_route: failed, see $(FLOW_LOGS)/5_7_eco_route.log"; exit 1; }; } && \
	  grep "^eco_route:" $(FLOW_LOGS)/5_7_eco_route.log && \
	  cp $(FLOW_RESULTS)/5_7_eco_route.odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_7_eco_route.sdc $(FLOW_RESULTS)/5_route.sdc; fi
	@$(STAGE_STATE) done

# Timing, limits, sort delay cells and antennas on a routed database, one
# mode and corner a session, on sign-off's parasitics if REPORT_PARASITICS
# names them, else on the flow's own extraction. ROUTED_STAGE=5_3_fillcell
# reports the routed chip before the ECO.
ROUTED_STAGE ?= 5_4_eco
ROUTED_SDC = FUNC_SCAN_SDC_FILE=$(FLOW_ROOT)/constraints/func_scan.sdc
routed-reports:
	$(call flow_script,$(ROUTED_STAGE),func_slow,report_routed,report_routed: done,$(ROUTED_SDC))
	$(call flow_script,$(ROUTED_STAGE),func_fast,report_routed,report_routed: done,$(ROUTED_SDC))
	$(call flow_script,$(ROUTED_STAGE),shift_slow,report_routed,report_routed: done,$(ROUTED_SDC))
	$(call flow_script,$(ROUTED_STAGE),shift_fast,report_routed,report_routed: done,$(ROUTED_SDC))
	@grep -h "^report_routed:" $(FLOW_LOGS)/$(ROUTED_STAGE)_report_routed_*.log

finish:
	@$(STAGE_STATE) finish
	$(ORFS) finish
	@$(STAGE_STATE) done

# Run through global placement and hold the result to the constraints,
# the macros and the supplies.
ci-flow:
	@$(STAGE_STATE) place
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	@$(STAGE_STATE) done
	$(call flow_script,3_3_place_gp,func,ci_check,CI CHECK PASS)
	$(call flow_script,3_3_place_gp,shift,ci_check,CI CHECK PASS)

check-floorplan:
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with a macro turned to R90.
check-floorplan-fault:
	@mkdir -p $(FLOW_BUILD)/fault
	FLOW_RESULTS=$(FLOW_RESULTS) FAULT_DATABASE=$(FLOW_BUILD)/fault/rotated.odb FLOW_SCRIPTS=$(FLOW_ROOT)/flow \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/rotate_macro.tcl
	@if FLOW_RESULTS=$(FLOW_RESULTS) CHECK_DATABASE=$(FLOW_BUILD)/fault/rotated.odb \
	    openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/fault/check.log 2>&1; then \
	  cat $(FLOW_BUILD)/fault/check.log; echo "check-floorplan-fault: the check passed a macro turned to R90"; exit 1; \
	elif grep -q "^FAIL orientation" $(FLOW_BUILD)/fault/check.log; then \
	  grep "^FAIL" $(FLOW_BUILD)/fault/check.log; echo "check-floorplan-fault: the check failed on the turned macro, as it must"; \
	else \
	  cat $(FLOW_BUILD)/fault/check.log; echo "check-floorplan-fault: the check failed, but not on the orientation"; exit 1; \
	fi

early:
	signoff run signoff/scampi.toml -j $(FLOW_THREADS) --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_BUILD)/early

flow-picture:
	@mkdir -p $(FLOW_BUILD)/pictures
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_BUILD)/pictures/3_place.def" > $(FLOW_BUILD)/pictures/write_def.tcl
	openroad -no_init -exit $(FLOW_BUILD)/pictures/write_def.tcl > $(FLOW_BUILD)/pictures/write_def.log 2>&1
	cd $(FLOW_BUILD)/pictures && klayout -zz -rd def_file=$(FLOW_BUILD)/pictures/3_place.def \
	  -rd out=$(FLOW_BUILD)/pictures/placed.png -r $(FLOW_ROOT)/flow/picture.py

# picture of the tapeout GDS
layout-picture:
	@mkdir -p $(FLOW_BUILD)/pictures
	klayout -zz -rd gds=$(FLOW_RESULTS)/scampi_chip.gds -rd out=$(FLOW_BUILD)/pictures/final.png \
	  -r $(FLOW_ROOT)/flow/picture_layout.py
