# Copy of the placed design (or of FAULT_SOURCE) with one macro turned

source $::env(FLOW_SCRIPTS)/util.tcl

read_db [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "$::env(FLOW_RESULTS)/3_place.odb"}]
set block [ord::get_db_block]
set inst [lindex [dict get [scampi::macros $block] count_a] 0]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM
puts "rotate_macro: [$inst getName] turned to [$inst getOrient]"
file mkdir [file dirname $::env(FAULT_DATABASE)]
write_db $::env(FAULT_DATABASE)
