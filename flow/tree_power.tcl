# Clock tree power estimate

# Report power by group at the typical corner on a stage's database, with
# the tool's default activities and the placement's wire estimates. Gated
# branches toggle at the full clock rate here, so the figure only compares
# trees with each other and is not sign-off's power.
source $::env(FLOW_SCRIPTS)/util.tcl
set ::clock_tree_built 1
scampi::load_mode $::env(RESULTS_DIR)/$::env(FLOW_REPORT_STAGE).odb $::env(FUNC_SDC_FILE) typ
puts "tree_power: $::env(FLOW_REPORT_STAGE).odb, typical corner, default activities"
report_power
puts "tree_power: done"
