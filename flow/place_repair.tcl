# Setup repair after global placement

# Estimate the wires from the placement with the flow's RC (flow/set_rc.tcl).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "place_repair: before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
set ::place_repair_cells [llength [get_cells *]]

# Repair setup at both corners. The fanout trees that repair_design builds
# are of minimum buffers and leave the logic at its mapped size, so this
# sizes, rebuffers and clones along the failing paths. Hold waits for the
# clock tree, since the clocks are still ideal here.
repair_timing_helper -setup

# Repair slew, load and fanout once more with scan_en and test_mode free.
# repair_design leaves nets under case analysis alone, which would leave the
# scan enable unbuffered on every scan flop, and setup repair can leave a
# few long nets beyond the SRAM pins' slew limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The detailed placement step that follows legalizes the new and resized
# cells.
estimate_parasitics -placement
puts "place_repair: after repair, [expr {[llength [get_cells *]] - $::place_repair_cells}] cells added"
report_worst_slack -max -digits 3
report_tns -max -digits 3
