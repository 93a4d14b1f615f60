# Clock arrival map data

# Write the place and slow-corner clock arrival of every core register, and
# the outline of every macro, for the arrival map.
source $::env(FLOW_SCRIPTS)/util.tcl
set ::clock_tree_built 1
scampi::load_mode $::env(RESULTS_DIR)/$::env(FLOW_REPORT_STAGE).odb $::env(FUNC_SDC_FILE) slow

# On a routed chip, take the parasitics that sign-off extracted.
if {[info exists ::env(REPORT_PARASITICS)]} {
  set spef [glob -nocomplain $::env(REPORT_PARASITICS)/slow_*.spef]
  if {[llength $spef] != 1} { error "tree_map: no single slow parasitics file in $::env(REPORT_PARASITICS)" }
  read_spef $spef
  puts "tree_map: parasitics from [file tail $spef]"
}
set block [ord::get_db_block]
set out [open $::env(TREE_MAP_DATA) w]
set die [$block getDieArea]
puts $out "die [scampi::um [$die xMax]] [scampi::um [$die yMax]]"
set count 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $out "macro [scampi::um [$box xMin]] [scampi::um [$box yMin]] [scampi::um [$box xMax]] [scampi::um [$box yMax]]"
    continue
  }
  if {![scampi::is_flop $inst]} continue
  if {[lindex [scampi::clock_domain [$inst findITerm CLK]] 0] ne "ev_clk"} continue
  lassign [$inst getLocation] x y
  puts $out "register [scampi::um $x] [scampi::um $y] [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]"
  incr count
}
close $out
puts "tree_map: $count registers written to $::env(TREE_MAP_DATA)"
puts "tree_map: done"
