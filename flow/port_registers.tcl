# Port registers

# The registers that sign-off holds to the port window of each clock: the
# capture registers of its inputs and the launch registers of its outputs.
# The scan inputs carry an input delay on core_clk in the func mode, so the
# first flop of each scan chain counts among core_clk's port registers.
set scampi::port_groups [list \
  event core_clk in {ev_data[*] ev_valid ev_first} \
  sort core_clk out {sort_valid sort_left sort_right sort_tag[*]} \
  scan core_clk in {scan_in[*]} \
  readout_in rd_clk in {rd_ready} \
  readout_out rd_clk out {rd_valid rd_last rd_data[*]} \
  spi_in spi_clk in {spi_mosi} \
  spi_out spi_clk out {spi_miso}]

# clock pins of the registers that capture from or launch to the ports
proc scampi::port_registers {ports direction} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 50]
  }
  set clocks {}
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
    # a path from another port, such as the MISO enable from spi_cs_n
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] { lappend clocks $clock_pin }
  }
  return [lsort -unique $clocks]
}

# every port register of a clock, each once
proc scampi::clock_port_registers {clock} {
  set pins [dict create]
  foreach {group group_clock direction ports} $scampi::port_groups {
    if {$group_clock ne $clock} continue
    set found [scampi::port_registers [get_ports $ports] $direction]
    if {[llength $found] == 0} { error "port_registers: no registers at the $group port" }
    foreach pin $found { dict set pins [get_full_name $pin] $pin }
  }
  return [dict values $pins]
}
