# SCAMPI-SRT flow settings

export DESIGN_NAME = scampi_chip
export DESIGN_NICKNAME = scampi
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
# wire and via RC matched to sign-off's extraction, for every stage's estimates
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/set_rc.tcl

# Sources
# The package can be replaced by a copy with another lane count, and the
# source list by another core, without touching the committed files.
export SCAMPI_PACKAGE ?= $(PROJECT_ROOT)/rtl/scampi_pkg.sv
export SCAMPI_SOURCES ?= $(sort $(filter-out %/scampi_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(SCAMPI_PACKAGE) $(SCAMPI_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/shift.sdc

export LANES := $(shell sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' $(SCAMPI_PACKAGE))

# SRAM views from the kit
# Two lanes re-cut the coefficient store as a 512x32, which only the kit carries.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ifeq ($(LANES),2)
  export COEF_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist
else
  export COEF_MACRO = RM_IHPSG13_1P_256x64_c2_bm_bist
endif
export EDGE_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
export COUNT_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_MACROS = $(COEF_MACRO) $(EDGE_MACRO) $(COUNT_MACRO)

export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
# Every stage times the slow and the fast corner, macros and pads included.
# Synthesis maps against the slow corner, which binds setup.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells
# The clock gate wrapper instantiates sg13g2_slgcp_1, which the platform bars,
# and pads must stay out of mapping and repair. Because the platform appends
# its own list, flow/flow.mk gives DONT_USE_CELLS on the command line.

# Synthesis
# ABC leaves about one buffer for each logic cell, which the floorplan strips.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export NUM_CORES ?= 6

# Reports
# The stock metrics take about three minutes a stage at this size, and the
# flow's own timing report after placement covers what they would show.
export SKIP_REPORT_METRICS = 1

# Floorplan
# The die and core are derived from the synthesized area in the floorplan hook.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pads.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export CORE_TARGET_UTILIZATION = 53
# Cell area of the routed chip over the area that the floorplan hook counts
# (synthesis, ties and scan swap): 1,446,969 against 1,140,272 um2 on the
# chip routed from commit 43ce44d, 1.27, with some room for the ECO.
export CORE_CELL_GROWTH = 1.30
export IO_RING_CLEARANCE = 40
# The specification's die area goal, in um2: the floorplan hook keeps the
# square die within it.
export FLOORPLAN_DIE_AREA_MAX = 11800000
export DONT_BUFFER_PORTS = 1

# Macros, halos and channels
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# Global placement is timing-driven. It runs with the scan flops swapped in
# and the chains still open, since they are stitched by location after it.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SCAN_CHAINS = 4

# Setup repair
# Nothing repairs setup between synthesis and the clock tree, since the
# floorplan's repair is skipped with the ABC buffers, so the flow repairs it
# after global placement on the placement's wires, ahead of detailed
# placement.
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock tree
# Liberty allows a fanout of 8, the tree included. Repeaters stand 300 um
# apart on the trunk and branches, leaves of eight registers are driven by
# sg13g2_buf_8, and the clock gates and SRAMs are clustered four within
# 100 um. Dummy loads are left out, since the balancing step after the tree
# sets the branches' delays. The synchronized resets get trees of their own
# before the clock tree, and timing repair after the tree runs in the flow's
# own hook, once the tree is balanced and the SRAM, sort clock and event
# port steps are done.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/reset_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_done.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 300 -dont_use_dummy_load -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_8 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05

# Routing
# Signals run on Metal1 to TopMetal1, and TopMetal2 is kept for power.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# Slew, capacitance, setup and hold are repaired on global routing's wires.
# Without it, the first routed chip came out of detailed routing with 1,294
# slew and 543 capacitance misses and setup at -5.443 ns, weak drivers on
# wires that placement had estimated short, and its ECO reached -3.293 ns.
# This floorplan read -3.395 ns and 336 slew misses at global routing before
# repair.
export SKIP_INCREMENTAL_REPAIR = 0

# Antennas are repaired once, after global routing, with a margin on the
# ratio (flow/route_antennas.tcl), and not after detailed routing. On the
# first routed chip each repair round after detailed routing routed again
# and added markers: 694 became 1,410, 2,126 and 2,840 in three rounds.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing stops after eight passes. The first run cleared 31,232
# markers to 734 by its sixth pass, with about 4% fewer each pass after the
# third, nearly all of them over the pin side of the edge macros E2 and E3:
# TopMetal1 wires 0.64 um apart on next tracks, and Metal4 wires and vias
# between the macros' Metal4 supply pins, under the Metal5 macro grid. The
# TopMetal1 tracks now follow its spacing, and Metal4 is blocked over the
# macros (flow/route_layers.tcl).
export DETAILED_ROUTE_END_ITERATION = 8

# Fill cells
# Decap cells are left out, since the grid's own capacitance serves. The
# widest fill cell goes first. Each kit fill cell joins a piece of Activ to the
# substrate tie of its row, and the DRC deck, run flat, slows down steeply with
# the number of those pieces along one tie: with only the two narrow cells its
# latch-up rules did not finish in four hours on the first chip.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Finish
# Static drop is analysed by sign-off, fed at the twelve core supply pads,
# so the final report skips the flow's own analysis.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
