# Timing after placement

source $::env(FLOW_SCRIPTS)/util.tcl

set database $::env(RESULTS_DIR)/$::env(FLOW_REPORT_STAGE).odb
set mode $::env(SCAMPI_MODE)
set sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(FUNC_SDC_FILE)}]
puts "report_timing: $mode mode on $database"
set warnings [scampi::load_mode $database $sdc slow]
puts "report_timing: [llength $warnings] warnings reading [file tail $sdc]"

# worst slack and total at the slow corner
puts "report_timing: $mode slow setup"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# worst paths at the slow corner, one to each endpoint
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report_timing: done"
