# Timing ECO on the routed chip

# One round, in the order that keeps the routing of untouched nets: start an
# incremental global route on the routed database, make the edits, put only
# new and resized cells in place, drop the wires of every net whose pins
# changed or moved, and route those nets again.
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
proc eco_report {when} {
  puts "eco: $when"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "eco: $when: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
eco_report before

# Record every cell, so that the nets of new, resized and moved ones can be
# routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first: global routing skipped the flow's repair, and
# timing repair is only as good as the slews it starts from.
repair_design -verbose
source $::env(FLOW_SCRIPTS)/sort_delay.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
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
puts "eco: [dict size $touched] nets to route again, [llength $locked] cells held in place"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report "after, on the parasitics from before the ECO and estimates for new nets"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
