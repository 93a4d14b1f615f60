# Readout port clear after a soft reset

source $::env(FLOW_SCRIPTS)/util.tcl
set ::clock_tree_built 1

# take the session's settings
set corner $::env(BOUND_CORNER)
set database $::env(BOUND_DATABASE)
set parasitics $::env(BOUND_PARASITICS)
set bound $::env(BOUND_NS)
if {![file readable $database]} { error "readout_reset_bound: no database $database" }
puts "readout_reset_bound: $corner corner, [file tail $database], parasitics from $parasitics, bound $bound ns"

# Time through the clear pins of the port reset synchronizer and of the
# port registers, which OpenSTA leaves out by default.
set sta_preset_clear_arcs_enabled 1

# load the corner and the chip
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
read_db $database
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(FUNC_SDC_FILE)
set spef [glob -nocomplain $parasitics/${corner}_*.spef]
if {[llength $spef] != 1} { error "readout_reset_bound: no single $corner parasitics file in $parasitics" }
read_spef -corner $corner $spef
report_parasitic_annotation

# find the soft reset bits and the port's synchronizer
set bits [get_cells -quiet {u_core.u_regfile.core_soft_reset* u_core.u_regfile.readout_soft_reset*}]
set sync [get_cells -quiet u_core.u_readout.u_rd_port_reset.stage2*]
if {[llength $bits] != 2} { error "readout_reset_bound: [llength $bits] soft reset bits found, not 2" }
if {[llength $sync] != 1} { error "readout_reset_bound: [llength $sync] port reset second stages found, not 1" }

# report the latest fall of each flag at its pin after the ev_clk edge
set worst 0.0
foreach name {rd_valid rd_last} {
  foreach bit $bits {
    set path [find_timing_paths -from $bit -through [get_pins -of_objects $sync -filter "direction == output"] \
      -to [get_ports $name] -path_delay max -scene $corner]
    if {[llength $path] == 0} { error "readout_reset_bound: no path from [get_full_name $bit] to $name at the $corner corner" }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {![string is double -strict $arrival]} { error "readout_reset_bound: $name has arrival $arrival" }
    puts [format "readout_reset_bound: %s %s from %s %.3f ns" $corner $name [get_full_name $bit] $arrival]
    set worst [expr {max($worst, $arrival)}]
  }
}
report_checks -from $bits -through [get_pins -of_objects $sync -filter "direction == output"] \
  -to [get_ports {rd_valid rd_last}] -path_delay max -format full_clock_expanded -fields {fanout cap slew}

# judge the latest against the interface's bound
if {$worst > $bound} {
  puts [format "readout_reset_bound: FAIL %s corner, %.3f ns over the bound of %s ns" $corner $worst $bound]
  exit 1
}
puts [format "readout_reset_bound: %s corner, latest %.3f ns, within the bound of %s ns" $corner $worst $bound]
puts "readout_reset_bound: done"
