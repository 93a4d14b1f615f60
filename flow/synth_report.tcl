# Synthesized cell counts

set netlist $::env(FLOW_RESULTS)/1_2_yosys.v
puts "synth_report: reading $netlist"

# count instances by master straight from the netlist
set handle [open $netlist r]
set text [read $handle]
close $handle
set counts [dict create]
foreach {match master} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $text] {
  dict incr counts $master
}

# areas from the cells' LEF
set db [ord::get_db]
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef
foreach lef [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef] {
  set master [file rootname [file tail $lef]]
  if {[dict exists $counts $master]} { read_lef $lef }
}

set groups [dict create logic {0 0.0} buffer {0 0.0} tie {0 0.0} flop {0 0.0} pad {0 0.0} macro {0 0.0}]
dict for {master count} $counts {
  set cell [$db findMaster $master]
  set area [expr {$cell eq "NULL" ? 0.0 : [$cell getWidth] * [$cell getHeight] / 1.0e6}]
  if {[string match RM_* $master]} {
    set group macro
  } elseif {[string match sg13g2_IOPad* $master] || $master eq "sg13g2_Corner"} {
    set group pad
  } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
    set group buffer
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
    set group tie
  } else {
    set group logic
  }
  lassign [dict get $groups $group] number total
  dict set groups $group [list [expr {$number + $count}] [expr {$total + $count * $area}]]
  if {[regexp {^sg13g2_s?dfrbpq?_} $master]} {
    lassign [dict get $groups flop] number total
    dict set groups flop [list [expr {$number + $count}] [expr {$total + $count * $area}]]
  }
}

set all 0
set all_area 0.0
foreach group {logic buffer tie pad macro} {
  lassign [dict get $groups $group] number total
  incr all $number
  set all_area [expr {$all_area + $total}]
}
set standard [expr {$all - [lindex [dict get $groups pad] 0] - [lindex [dict get $groups macro] 0]}]
set standard_area [expr {$all_area - [lindex [dict get $groups pad] 1] - [lindex [dict get $groups macro] 1]}]
foreach group {logic buffer tie flop pad macro} {
  lassign [dict get $groups $group] number total
  puts [format "synth_report: %-16s %7d cells %12.0f um2" $group $number $total]
}
puts [format "synth_report: %-16s %7d cells %12.0f um2" "standard cells" $standard $standard_area]
puts [format "synth_report: %-16s %7d cells %12.0f um2" "all" $all $all_area]
puts "FIGURE logic_cells [lindex [dict get $groups logic] 0]"
puts "FIGURE synth_cells $all"
puts "FIGURE standard_cell_area_um2 [format %.0f $standard_area]"
