# Timing ECO on the routed chip

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed chip with the sign-off constraints and the parasitics that
# sign-off extracted for each corner.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $::env(FUNC_SCAN_SDC_FILE)
set_false_path -hold -to [get_ports {sort_valid sort_left sort_right sort_tag[*]}]
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} { error "eco: no parasitics for the $corner corner at $spef" }
  read_spef -corner $corner $spef
}
puts "eco: before"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Record every cell, so that the nets of new, resized and moved ones can be
# routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FLOW_SCRIPTS)/sort_delay.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
check_placement -verbose

# Route again only what changed.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "eco: after, on the parasitics from before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
