# Timing ECO on the routed chip

# One round, in the order that keeps the routing of untouched nets: start an
# incremental global route on the routed database, make the edits, put only
# new and resized cells in place, drop the wires of every net whose pins
# changed or moved, and route those nets again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# The routed chip is loaded without the flow's constraints, because the
# session starts in shift mode and the functional exceptions cannot be taken
# back out of it. Clocks, port delays and case analysis can.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1

# Time the routed chip on the parasitics that sign-off extracted for each
# corner. Where the flow's own extraction stands in, it is made in a session
# of its own (flow/report_routed.tcl): OpenRCX leaves the routed wires in an
# order that the router cannot read back, and detailed_route then stops
# with DRT-1010 on nets that the ECO did not touch.
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} { error "eco: no parasitics for the $corner corner at $spef" }
  read_spef -corner $corner $spef
}

# Estimate new and changed nets from placement, and keep the extracted
# parasitics of every other net. Without an estimate, new nets count no
# wire at all, so hold repair puts in delay cells that come out slower once
# routed and can break functional setup on the same path.
est::set_parasitics_src placement

# pins that report_check_types lists for one check
proc eco_violators {check args} {
  utl::redirectStringBegin
  report_check_types $check -violators -no_line_splits {*}$args
  set pins {}
  foreach line [split [utl::redirectStringEnd] "\n"] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} { lappend pins $name }
  }
  return $pins
}

# Drop the pad pins. The output pads carry the 5 pF board load beyond their
# own Liberty limits, which sign-off replaces for them.
proc eco_core_pins {names} {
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

proc eco_report {when} {
  foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    set slew [llength [eco_core_pins [eco_violators -max_slew -scenes $corner]]]
    set capacitance [llength [eco_core_pins [eco_violators -max_capacitance -scenes $corner]]]
    puts [format "eco: %s, %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses off the pads" \
      $when $corner $setup $hold $slew $capacitance]
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  puts "eco: $when: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints, [llength [eco_violators -max_fanout]] fanout misses"
}

# Buffer the drivers of nets over a slew or capacitance limit at either
# corner. repair_design judges a net by its Steiner tree, which misses the
# routes round the macros that the extracted wires show, and leaves these
# nets as they are. Clock nets are left to the tree. The extracted load
# stays with the driver when the buffer goes in, so both nets are estimated
# again from placement.
proc eco_buffer_drivers {} {
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
  set drivers [dict create]
  foreach corner {slow fast} {
    foreach check {-max_slew -max_capacitance} {
      foreach name [eco_core_pins [eco_violators $check -scenes $corner]] {
        set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        if {[[$driver getInst] isDoNotTouch]} continue
        dict set drivers [$net getName] $driver
      }
    }
  }
  dict for {name driver} $drivers {
    lassign [$driver getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list [scampi::um $x] [scampi::um $y]] \
      -buffer_name eco_drive -net_name eco_driven]
    set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    foreach net [list [$driver getNet] $output] { est::estimate_parasitic_net [get_nets [$net getName]] }
  }
  puts "eco: [dict size $drivers] drivers buffered on their extracted loads"
}

# master and location of every cell
proc eco_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

# Record every cell, so that the nets of new, resized and moved ones can be
# routed again.
set before [eco_record]

remove_fillers
global_route -start_incremental

# Shift mode first. Its hold misses come from the trees' different
# latencies under one scan_clk, at scan connections between units, the
# readout synchronizers and removal from rst_n.
read_sdc $::env(SHIFT_SDC_FILE)
eco_report "shift, before"
eco_buffer_drivers
repair_design -verbose
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "shift, after repair"

# Hold the cells that shift mode added while the functional mode is
# repaired, so that setup repair cannot take its hold buffers out again.
set shift_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend shift_cells [$inst getName] }
}
if {[llength $shift_cells]} { set_dont_touch [get_cells $shift_cells] }
puts "eco: [llength $shift_cells] cells added in shift mode, held during the functional repair"

# Switch to the functional constraints. The shift bound and hold cut on
# the functional inputs must go as well: left in place, the bound of 10 ns
# met the SPI inputs' 22 ns input delay in func and read -21.454 ns.
delete_clock -all
unset_path_exceptions -from [get_ports {ev_data[*] ev_valid ev_first rd_ready spi_cs_n spi_mosi}]
unset_case_analysis [get_ports {scan_en test_mode rst_n}]
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $::env(FUNC_SCAN_SDC_FILE)

source $::env(FLOW_SCRIPTS)/sort_port.tcl
eco_report "func, before"

# Slew and capacitance first, since timing repair is only as good as the
# slews it starts from.
eco_buffer_drivers
repair_design -verbose
source $::env(FLOW_SCRIPTS)/sort_delay.tcl
# No buffer removal: on the routed database, removing a buffer merges the
# global routes of its two nets, and where a routed net's segments do not
# reach the buffer's pin the router stops with GRT-0703. With removal
# skipped, the same repair on run F went from -2.390 to -0.043 ns.
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -verbose
# The shift cells are free again for hold repair, which only adds delay:
# held, they leave a driver whose loads are all held without a load to
# buffer, and insert_buffer stops with RSZ-3009.
if {[llength $shift_cells]} { unset_dont_touch [get_cells $shift_cells] }
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "func, after repair"

# Hold every placed cell that the record holds with the same master, so that
# only new and resized cells move in legalisation
proc eco_hold {record} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $record $name]} continue
    if {[lindex [dict get $record $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_release {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc eco_route {} {
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "eco: $markers router markers"
}

set locked [eco_hold $before]
detailed_placement
eco_release $locked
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
eco_route

# Repair antennas on the rerouted nets, in up to three rounds. Each round
# adds diodes with the same ratio margin as the repair after global routing
# and routes again. Every other cell is held before the repair, whose own
# legalisation would otherwise move routed cells. Only diodes are used, so
# that the routed wires of the repaired nets stay as they are.
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  set locked [eco_hold [eco_record]]
  repair_antennas -ratio_margin 30 -diode_only
  detailed_placement
  eco_release $locked
  check_placement -verbose
  eco_route
  set antenna_nets [check_antennas]
  puts "eco: antenna round $round: $antenna_nets nets over the antenna rule"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report "func, after, on the parasitics from before the ECO and estimates for new nets"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
