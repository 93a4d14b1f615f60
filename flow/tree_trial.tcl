# Clock tree trial on the placed chip

# Build the core tree with the given tree builder settings, and balance it
# if asked, without the rest of the tree stage, and report the arrivals at
# the slow corner on the placement's estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_SCRIPTS)/util.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_inverters
set trial_args $::env(CTS_ARGS)
if {[info exists ::env(TREE_TRIAL_ARGS)] && $::env(TREE_TRIAL_ARGS) ne ""} { set trial_args $::env(TREE_TRIAL_ARGS) }
puts "tree_trial: clock_tree_synthesis $trial_args"
clock_tree_synthesis {*}$trial_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals of the core registers, free and gated, and of the SRAM clocks
proc trial_report {when} {
  set block [ord::get_db_block]
  set groups [dict create free {} gated {} sram {}]
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      dict lappend groups sram [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
      continue
    }
    if {![scampi::is_flop $inst]} continue
    set clock [$inst findITerm CLK]
    if {[lindex [scampi::clock_domain $clock] 0] ne "ev_clk"} continue
    set group [expr {[scampi::gate_above [$clock getNet]] eq "NULL" ? "free" : "gated"}]
    dict lappend groups $group [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  }
  dict set groups registers [concat [dict get $groups free] [dict get $groups gated]]
  foreach group {registers free gated sram} {
    set values [dict get $groups $group]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "tree_trial: %s, %s %d, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $when $group [llength $values] $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
  }
  set buffers [dict create]
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    dict incr buffers [[$inst getMaster] getName]
  }
  puts "tree_trial: $when, clock buffers $buffers"
}

trial_report "tree builder"
if {$::env(TREE_TRIAL_BALANCE)} {
  source $::env(FLOW_SCRIPTS)/tree_balance.tcl
  estimate_parasitics -placement
  trial_report "balanced"
}
puts "tree_trial: done"
