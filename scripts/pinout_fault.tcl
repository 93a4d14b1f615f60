# Pinout fault copy

read_db $::env(PINOUT_DATABASE)
set block [ord::get_db_block]

# swap the ports of an east and a south pad, bond pads included
proc pad_pins {name} {
  set block [ord::get_db_block]
  return [list [[$block findInst $name] findITerm pad] [[$block findInst IO_BOND_$name] findITerm pad]]
}
set east [pad_pins u_pad_rd_ready]
set south [pad_pins u_pad_spi_mosi]
set east_net [[lindex $east 0] getNet]
set south_net [[lindex $south 0] getNet]
foreach iterm [concat $east $south] { $iterm disconnect }
foreach iterm $east { $iterm connect $south_net }
foreach iterm $south { $iterm connect $east_net }
puts "pinout_fault: rd_ready and spi_mosi swapped between the east and south pads"

# remove the east side's VSS pad and its bond pad
foreach name {IO_BOND_u_pad_vss_east u_pad_vss_east} {
  odb::dbInst_destroy [$block findInst $name]
}
puts "pinout_fault: u_pad_vss_east removed"

write_db $::env(PINOUT_FAULT_DATABASE)
puts "pinout_fault: wrote $::env(PINOUT_FAULT_DATABASE)"
