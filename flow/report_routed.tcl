# Timing on the routed chip

source $::env(FLOW_SCRIPTS)/util.tcl

# One mode and corner a session, as sign-off times them
lassign [split $::env(SCAMPI_MODE) _] mode corner
set stage $::env(FLOW_REPORT_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
if {$mode eq "shift"} {
  scampi::load_mode $database $::env(SHIFT_SDC_FILE) $corner
} else {
  scampi::load_mode $database $::env(FUNC_SDC_FILE) $corner
  read_sdc $::env(FUNC_SCAN_SDC_FILE)
}
set block [ord::get_db_block]

# Take the parasitics that sign-off extracted, or else the flow's own
# extraction of the routed wires, which is an estimate. Its file
# (STAGE_openrcx.spef) can stand in for sign-off's in the ECO.
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne ""} {
  set spef [glob -nocomplain $::env(REPORT_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} { error "report_routed: no single $corner parasitics file in $::env(REPORT_PARASITICS)" }
  set source "sign-off's [file tail $spef]"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${stage}_openrcx.spef
  write_spef $spef
  set source "OpenRCX, an estimate"
}
read_spef $spef
puts "report_routed: $mode mode, $corner corner, [file tail $database], parasitics from $source"

# pins that report_check_types lists for one check
proc violators {check} {
  utl::redirectStringBegin
  report_check_types $check -violators -no_line_splits
  set pins {}
  foreach line [split [utl::redirectStringEnd] "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} { lappend pins $name }
  }
  return $pins
}

# Drop the pad pins. The output pads carry the 5 pF board load beyond their
# own Liberty limits, which sign-off replaces for them.
proc core_pins {names} {
  set core {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match PAD* [[[$iterm getInst] getMaster] getType]]} continue
    lappend core $name
  }
  return $core
}

# worst slack, totals and limit misses
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts [format "report_routed: %s %s setup %.3f ns at %d endpoints, hold %.3f ns at %d endpoints" $mode $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]
set slew [violators -max_slew]
set capacitance [violators -max_capacitance]
puts [format "report_routed: %s %s %d slew and %d capacitance misses off the pads (%d and %d at pad pins), %d fanout misses" \
  $mode $corner [llength [core_pins $slew]] [llength [core_pins $capacitance]] \
  [expr {[llength $slew] - [llength [core_pins $slew]]}] [expr {[llength $capacitance] - [llength [core_pins $capacitance]]}] \
  [llength [violators -max_fanout]]]

# sort output delay cells and antennas
set delay_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] sort_delay_*]
set held 0
set masters {}
foreach name $delay_cells {
  set inst [$block findInst $name]
  incr held [$inst isDoNotTouch]
  dict incr masters [[$inst getMaster] getName]
}
puts "report_routed: [llength $delay_cells] sort delay cells ($masters), $held of them held as they are"
puts "report_routed: [check_antennas] nets over the antenna rule"

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
puts "report_routed: done"
