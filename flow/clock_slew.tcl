# Clock pin slew repair

# The tree leaves a few registers on branch nets whose wires reach them
# from up to 1.3 mm away, so that their clock pins see up to 0.73 ns of slew
# at the slow corner against the 150 ps allowed at the typical one. A
# buffer beside such a register does not help, since the slew comes from
# the wire alone. Each such register is moved to the nearest leaf net of its
# own gated or free tree that has room under the fanout limit of 8, and one
# with no such leaf in reach gets a buffer of its own beside it, which
# restores the edge where the wire is shorter than the branch's.
set clock_slew_limit 0.12
set clock_slew_reach [scampi::dbu 150.0]
set block [ord::get_db_block]
set ::scampi_clock_slew_nets {}
if {![info exists ::scampi_clock_slew_pass]} { set ::scampi_clock_slew_pass 0 }
incr ::scampi_clock_slew_pass

# SRAM clock pins are left to the SRAM step, since moving one to a nearer
# leaf takes away its lead (run J2).
proc scampi::slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin slew_max] > $limit} { lappend pins $pin }
  }
  return $pins
}

estimate_parasitics -placement
set slow_pins [scampi::slow_clock_pins $clock_slew_limit]
puts "clock_slew: [llength $slow_pins] clock pins over $clock_slew_limit ns"

# leaf nets of the tree, by the gate or pad above them
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scampi::is_flop [$iterm getInst]]} { incr flops }
  }
  if {$flops == 0} continue
  dict lappend leaves [scampi::tree_top $net] $net
}

set clock_slew_master [[ord::get_db] findMaster sg13g2_buf_4]
set moved 0
set buffered 0
foreach pin $slow_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getNet]
  set top [scampi::tree_top $old]
  if {![dict exists $leaves $top]} continue
  lassign [[$iterm getInst] getLocation] x y
  set best "NULL"
  set best_distance $clock_slew_reach
  foreach net [dict get $leaves $top] {
    if {$net eq $old || [scampi::sink_count $net] >= 8} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set buffer [odb::dbInst_create $block $clock_slew_master "clock_slew_${::scampi_clock_slew_pass}_$buffered"]
    set best [odb::dbNet_create $block "clock_slew_net_${::scampi_clock_slew_pass}_$buffered"]
    $best setSigType CLOCK
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $best
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  } else {
    incr moved
  }
  $iterm disconnect
  $iterm connect $best
  lappend ::scampi_clock_slew_nets [$old getName] [$best getName]
}
global_connect

estimate_parasitics -placement
set left [scampi::slow_clock_pins $clock_slew_limit]
puts "clock_slew: $moved registers moved to a nearer leaf, $buffered buffered, [llength $left] clock pins still over $clock_slew_limit ns"
foreach pin [lrange $left 0 9] {
  puts [format "clock_slew: left %s %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
}
