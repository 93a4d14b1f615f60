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
puts "failing endpoints [sta::endpoint_violation_count max]"

# count standard cells, buffers and their area
set cells 0
set buffers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller]} continue
  incr cells
  if {[regexp {^sg13g2_(buf|clkbuf)_} [$master getName]]} { incr buffers }
  set area [expr {$area + [scampi::um [$master getWidth]] * [scampi::um [$master getHeight]]}]
}
puts [format "report_timing: %d standard cells, %d of them buffers, %.0f um2" $cells $buffers $area]

# worst paths at the slow corner, one to each endpoint
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "report_timing: done"
