# Sort port slack by corner

source $::env(FLOW_SCRIPTS)/util.tcl
set ::clock_tree_built 1

# take the session's settings
set corners $::env(SORT_CHECK_CORNERS)
set database $::env(SORT_CHECK_DATABASE)
set parasitics $::env(SORT_CHECK_PARASITICS)
set data_checks $::env(SORT_CHECK_DATA_CHECKS)
if {[llength $corners] == 0} { error "sort_port_check: no corners given" }
if {![file readable $database]} { error "sort_port_check: no database $database" }
puts "sort_port_check: corners $corners, [file tail $database], parasitics from $parasitics"

# load the corners and the chip
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# read the functional constraints
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $::env(FUNC_SCAN_SDC_FILE)
if {$data_checks} {
  source $::env(FLOW_SCRIPTS)/sort_port.tcl
  puts "sort_port_check: sort port timed by the data checks of flow/sort_port.tcl"
} else {
  puts "sort_port_check: sort port timed against sort_clk, as the constraints give it"
}

# read sign-off's parasitics
foreach corner $corners {
  set spef [glob -nocomplain $parasitics/${corner}_*.spef]
  if {[llength $spef] != 1} { error "sort_port_check: no single $corner parasitics file in $parasitics" }
  read_spef -corner $corner $spef
  puts "sort_port_check: $corner parasitics from [file tail $spef]"
}
report_parasitic_annotation

# find the sort outputs of the north side
set names [lsearch -all -inline -not [dict get [scampi::side_ports] north] sort_clk]
set ports [get_ports -quiet $names]
if {[llength $ports] != [llength $names]} {
  error "sort_port_check: [llength $ports] of the [llength $names] sort outputs found"
}

# report each output's slack at each corner
set count 0
foreach corner $corners {
  foreach side {max min} {
    foreach port $ports {
      set name [get_full_name $port]
      set path [find_timing_paths -to $port -path_delay $side -scene $corner]
      if {[llength $path] == 0} { error "sort_port_check: no $side path to $name at the $corner corner" }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} { error "sort_port_check: $name at the $corner corner has slack $slack ($side)" }
      puts [format "sort_port_check: slack %s %s %s %.4f" $corner $side $name $slack]
      incr count
    }
  }
}
puts "sort_port_check: $count slacks on [llength $ports] outputs"
puts "sort_port_check: done"
