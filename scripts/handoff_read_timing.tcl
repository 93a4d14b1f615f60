# Hand-off timing views read back

source [file dirname [info script]]/handoff_libs.tcl

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

set corner_mode "$corner $mode:"
proc fail {message} {
  puts "handoff_read: FAIL $::corner_mode $message"
  exit 1
}

# Run a command with its report captured, and fail on an error or on any
# warning that it prints.
proc quiet {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { fail "$what: $message" }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} { fail "$what: $line" }
  }
  return $text
}

# read the netlist over the corner's cell libraries
set netlist $views/scampi_chip.v
foreach file [handoff::libraries $corner [handoff::srams $netlist]] {
  quiet "Liberty [file tail $file]" [list read_liberty $file]
}
# The bond pads are physical cells without a timing model, so they link as
# black boxes and their warnings are expected.
if {[catch {read_verilog $netlist} message]} { fail "netlist: $message" }
if {[catch {link_design scampi_chip} message]} { fail "netlist: $message" }
puts "handoff_read: $corner_mode netlist [file tail $netlist], [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# read the parasitics
set spef $views/scampi_chip_$corner.spef
quiet "SPEF [file tail $spef]" [list read_spef $spef]

# Every driver of a net with a load must be annotated. Nets without a load
# (the clock tree's load cells and branches that drive nothing) and the pad
# nets, which join each pad to its bond pad by overlap, carry no wire.
set text [quiet "SPEF annotation" {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set missing {}
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [set net [$pin net]] eq "NULL"} continue
  if {[get_ports -quiet -of_objects $net] ne ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} { lappend missing $name }
}
if {[llength $missing]} {
  fail "SPEF: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
}
puts "handoff_read: $corner_mode parasitics [file tail $spef], $unannotated unannotated drivers, none with a load"

# read the mode's constraints
set sdc $views/scampi_chip_$mode.sdc
quiet "SDC [file tail $sdc]" [list read_sdc $sdc]
puts "handoff_read: $corner_mode constraints [file tail $sdc], [llength [all_clocks]] clocks"
report_worst_slack -max
report_worst_slack -min

# Read the chip's own model of the corner and match its pins to the ports.
# OpenSTA warns about the arcs of the sort_clk output, which refer to that
# output itself, and leaves them out.
set model $views/scampi_chip_$corner.lib
if {[catch {read_liberty $model} message]} { fail "model [file tail $model]: $message" }
set cell [get_lib_cells -quiet scampi_chip_$corner/scampi_chip]
if {$cell eq ""} { fail "model [file tail $model]: no cell scampi_chip" }
set model_pins [lsort [lmap pin [get_lib_pins -quiet scampi_chip_$corner/scampi_chip/*] {get_name $pin}]]
set absent {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $model_pins} { lappend absent $name }
}
if {[llength $absent]} { fail "model [file tail $model]: no pin for [lrange $absent 0 4]" }
if {[catch {llength [join [get_timing_edges -of_objects $cell]]} arcs] || $arcs == 0} {
  fail "model [file tail $model]: no timing arc"
}
puts "handoff_read: $corner_mode model [file tail $model], every port a pin, $arcs timing arc sets"

puts "handoff_read: PASS $corner $mode"
