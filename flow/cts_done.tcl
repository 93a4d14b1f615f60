# After the clock tree

source $::env(FLOW_SCRIPTS)/util.tcl

# Keep the bare tree, so that the steps below can be tried again on it.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Time the tree. SDC_FILE is no longer set at this stage, so the
# constraints are read under the project's own name.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
puts "cts_done: after the tree"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Leave the sort port's hold to the single-corner reports. With both
# corners loaded, the forwarded clock's latency mixes them (fast data
# against the slow clock), and hold repair would add about 4 ns to every
# sort output. This exception stays in the flow's constraints only.
set_false_path -hold -to [get_ports {sort_valid sort_left sort_right sort_tag[*]}]

# Mend the clock pin slew before the balancing, which then takes the slew
# buffers into account, and once more at the end for what the moves left.
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
source $::env(FLOW_SCRIPTS)/tree_balance.tcl
source $::env(FLOW_SCRIPTS)/sort_clock.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/sram_clock_lead.tcl
source $::env(FLOW_SCRIPTS)/event_delay.tcl
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
detailed_placement

# Repair setup, then hold at both corners, with scan_en and test_mode held
# by the functional constraints.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "cts_done: after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
