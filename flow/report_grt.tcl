# Timing on global routing's wires

source $::env(FLOW_SCRIPTS)/util.tcl

# One corner a session, with propagated clocks and the functional constraints
lassign [split $::env(SCAMPI_MODE) _] mode corner
set database $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
scampi::load_mode $database $::env(FUNC_SDC_FILE) $corner
estimate_parasitics -global_routing
puts "report_grt: $mode mode, $corner corner, [file tail $database]"

# worst slack, totals and limit misses
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "report_grt: setup misses at [sta::endpoint_violation_count max] endpoints"
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "report_grt: hold misses at [sta::endpoint_violation_count min] endpoints"
puts "report_grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
puts "report_grt: done"
