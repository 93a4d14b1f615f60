# Shift hold repair after the tree

# The tree stage repairs func alone, so hold in shift is repaired here on
# its result, in a session of its own with the shift constraints only.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_cts.odb 4_cts_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "shift_hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# repair at both corners, then place the new cells
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "shift_hold: after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
puts "shift_hold: done"
