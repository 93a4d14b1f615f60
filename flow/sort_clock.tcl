# Sort clock gate placement

# The forwarded sort_clk leaves through a clock gate of its own, which the
# tree builder hangs on whatever branch of the gate tree is near it. It is
# moved onto the net that clocks the sort registers' own gate, or onto one
# of their leaves where they have none, and beside that gate or leaf buffer,
# so that the forwarded clock and the sort registers' clock leave the same
# branch.
set block [ord::get_db_block]

# gate that drives the sort_clk pad
set pad [scampi::pad_of_port $block sort_clk]
if {$pad eq "NULL"} { error "sort_clock: no pad on sort_clk" }
set net [[$pad findITerm c2p] getNet]
set sort_gate [scampi::tree_top $net]
if {$sort_gate eq "NULL" || [[$sort_gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  error "sort_clock: sort_clk is not driven by a clock gate"
}

# registers that launch the sort outputs, through delay cells and buffers
set registers {}
foreach port {sort_valid sort_left sort_right sort_tag[0] sort_tag[1] sort_tag[2] sort_tag[3]
              sort_tag[4] sort_tag[5] sort_tag[6] sort_tag[7]} {
  set net [[[scampi::pad_of_port $block $port] findITerm c2p] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[scampi::is_flop $inst]} {
      lappend registers $inst
      break
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}
if {[llength $registers] != 11} { error "sort_clock: found [llength $registers] sort registers, expected 11" }

# the branch above the sort registers: their gate's clock net, or else the
# leaf with room that lies nearest the sort_clk pad
set box [[$pad findITerm c2p] getBBox]
set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
set leaves [lsort -unique [lmap inst $registers {[[$inst findITerm CLK] getNet] getName}]]
set register_gate [scampi::gate_above [$block findNet [lindex $leaves 0]]]
set branch "NULL"
if {$register_gate ne "NULL"} {
  set anchor $register_gate
  set branch [[$register_gate findITerm CLK] getNet]
  if {[scampi::sink_count $branch] >= 8} { set branch "NULL" }
} else {
  set best_distance 1e12
  foreach name $leaves {
    set leaf [$block findNet $name]
    if {[scampi::sink_count $leaf] >= 8} continue
    set buffer [[$leaf getFirstOutput] getInst]
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set branch $leaf
      set anchor $buffer
    }
  }
}
if {$branch eq "NULL"} { error "sort_clock: no branch above the sort registers has room for the sort clock gate" }

# Move the gate onto that branch and beside its anchor.
set clock [$sort_gate findITerm CLK]
set old [$clock getNet]
set old_name [$old getName]
$clock disconnect
$clock connect $branch
scampi::remove_unloaded $old
lassign [$anchor getLocation] x y
$sort_gate setLocation $x $y
$sort_gate setPlacementStatus PLACED
detailed_placement
puts "sort_clock: [$sort_gate getName] moved from $old_name to [$branch getName], beside [$anchor getName], sort registers on [llength $leaves] leaves"
