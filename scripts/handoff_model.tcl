# Chip timing model

source [file dirname [info script]]/handoff_libs.tcl

set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several corners loaded, the model of the fast
# corner takes the slow corner's delays.
foreach file [handoff::libraries $corner [handoff::srams $views/scampi_chip.v]] {
  read_liberty $file
}
read_db $::env(HANDOFF_DATABASE)
read_spef $views/scampi_chip_$corner.spef
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' too, so that hold at the model's pins would read
# some 25 ps better than the chip's. The model's tables are indexed by the
# input slew themselves, so it is written from the func constraints without
# set_driving_cell.
set handle [open $views/scampi_chip_func.sdc]
set constraints [read $handle]
close $handle
set model_sdc $::env(HANDOFF_LOGS)/model_func.sdc
set handle [open $model_sdc w]
set dropped 0
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $handle $line
}
close $handle
if {$dropped == 0} { error "handoff: no set_driving_cell line in scampi_chip_func.sdc to leave out" }
read_sdc $model_sdc
puts "handoff_model: $corner corner, func mode, $dropped set_driving_cell line left out"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name scampi_chip_$corner -cell_name scampi_chip $views/scampi_chip_$corner.lib
puts "handoff_model: wrote scampi_chip_$corner.lib"
