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
read_sdc $views/scampi_chip_func.sdc
puts "handoff_model: $corner corner, func mode"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name scampi_chip_$corner -cell_name scampi_chip $views/scampi_chip_$corner.lib
puts "handoff_model: wrote scampi_chip_$corner.lib"
