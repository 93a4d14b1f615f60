# Hand-off layout views

set views $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
puts "handoff_views: [$block getName] from $::env(HANDOFF_DATABASE)"

# sort the masters: fill, spacers and corners have no signal pin
set physical {}
set supply_pads {}
set used [dict create]
foreach inst [$block getInsts] { dict incr used [[$inst getMaster] getName] }
foreach name [dict keys $used] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals} continue
  lappend physical $name
  if {[$master getType] eq "PAD_POWER"} { lappend supply_pads $name }
}
puts "handoff_views: [llength $physical] physical masters left out of the netlists"

# write the abstract with every layer blocked over the die
write_abstract_lef -bloat_occupied_layers $views/scampi_chip.lef
puts "handoff_views: wrote scampi_chip.lef"

# The netlist with supply pins keeps the supply pads, since they carry the
# supply nets to the package.
write_verilog -remove_cells $physical $views/scampi_chip.v
write_verilog -include_pwr_gnd -remove_cells [lmap name $physical {
  if {$name in $supply_pads} continue
  set name
}] $views/scampi_chip.pg.v
puts "handoff_views: wrote scampi_chip.v and scampi_chip.pg.v"
