# Scan chain stitching

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# gather the scan flops with their clock root, edge and place
set flops {}
foreach inst [$block getInsts] {
  if {![scampi::is_flop $inst] || [$inst findITerm SCD] eq "NULL"} continue
  lassign [scampi::clock_domain [$inst findITerm CLK]] root inverted
  lassign [$inst getLocation] x y
  lappend flops [list $inst $root $inverted $x $y]
}
puts "scan_stitch: [llength $flops] scan flops"

# A synchronizer's first stage is always followed by its second, so that the
# chain never leaves from a first stage.
set pairs [scampi::synchronizer_pairs $block]
set followers [dict create]
dict for {first second} $pairs { dict set followers $second $first }
puts "scan_stitch: [dict size $pairs] synchronizer first stages kept ahead of their second stages"

# build units of one flop, or of a synchronizer's stages in order
set by_name [dict create]
foreach flop $flops { dict set by_name [[lindex $flop 0] getName] $flop }
set units {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {[dict exists $followers $name]} continue
  set unit [list $flop]
  while {[dict exists $pairs $name]} {
    set name [dict get $pairs $name]
    lappend unit [dict get $by_name $name]
  }
  lappend units $unit
}

# Order by clock root, falling edges first within a root, then along a
# serpentine of horizontal bands, so that the chains stay short and change
# domain as seldom as possible.
set band [scampi::dbu 60.0]
set sizes [dict create]
foreach unit $units { dict incr sizes [lindex $unit 0 1] }
set keyed {}
foreach unit $units {
  lassign [lindex $unit 0] inst root inverted x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list [expr {-[dict get $sizes $root]}] $root [expr {!$inverted}] $row $along $unit]
}
foreach index {4 3 2 1 0} {
  set keyed [lsort -index $index [expr {$index == 1 ? "-ascii" : "-integer"}] $keyed]
}
dict for {root count} $sizes { puts "scan_stitch: clock root $root, $count units" }

# split into balanced chains on unit boundaries
set total [llength $flops]
set order {}
foreach item $keyed { lappend order [lindex $item 5] }
set chain_units {}
set current {}
set done 0
set index 0
foreach unit $order {
  lappend current $unit
  incr done [llength $unit]
  if {[llength $chain_units] < $chains - 1 && $done >= ($index + 1) * $total / double($chains)} {
    lappend chain_units $current
    set current {}
    incr index
  }
}
lappend chain_units $current

# clock pin reached from its pad through buffers alone, with no clock gate
proc scampi::ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    if {[string match PAD* [[$cell getMaster] getType]]} { return 1 }
    if {![regexp {^sg13g2_(buf|clkbuf)} [[$cell getMaster] getName]]} { return 0 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Start each chain on an ungated flop of its first clock root, the one
# nearest its scan_in pad. A chain's first flop is a port register of the
# input's clock, and one behind a clock gate sat 1.6 ns from the port
# registers' mean arrival.
for {set k 0} {$k < $chains} {incr k} {
  set units [lindex $chain_units $k]
  set root [lindex $units 0 0 1]
  lassign [[scampi::pad_of_port $block "scan_in\[$k\]"] getLocation] pad_x pad_y
  set best -1
  set best_distance 0
  set index 0
  foreach unit $units {
    lassign [lindex $unit 0] inst unit_root inverted x y
    if {[llength $unit] == 1 && $unit_root eq $root && [scampi::ungated $inst]} {
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} { error "scan_stitch: chain $k has no ungated flop on $root to start from" }
  set head [lindex $units $best]
  set units [linsert [lreplace $units $best $best] 0 $head]
  lset chain_units $k $units
  puts "scan_stitch: chain $k starts at [[lindex $head 0 0] getName]"
}

# pad nets at both ends
set test_net [scampi::core_net_of_pad [scampi::pad_of_port $block test_mode]]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]

proc scampi::output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scampi::place_beside {new inst} {
  lassign [$inst getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set in_pad [scampi::pad_of_port $block "scan_in\[$k\]"]
  set out_pad [scampi::pad_of_port $block "scan_out\[$k\]"]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} { error "scan_stitch: no pads for chain $k" }
  set net [scampi::output_net $block $in_pad p2c]
  set last "NULL"
  set length 0
  foreach unit [lindex $chain_units $k] {
    foreach flop $unit {
      lassign $flop inst root
      # a lockup latch where the chain changes clock root, held by the launching clock
      if {$last ne "NULL" && [lindex $last 1] ne $root} {
        set launch [lindex $last 0]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
        set tie_net [odb::dbNet_create $block "scan_lockup_high_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_q_$lockups"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        scampi::place_beside $latch $launch
        scampi::place_beside $tie $launch
        set net $latch_net
        incr lockups
      }
      [$inst findITerm SCD] connect $net
      set net [scampi::output_net $block $inst Q]
      set last $flop
      incr length
    }
  }

  # hold scan_out low in use, as the pad's tie did
  set c2p [$out_pad findITerm c2p]
  set old [$c2p getNet]
  if {$old ne "NULL"} {
    $c2p disconnect
    set rest [$old getITerms]
    set tie [[lindex $rest 0] getInst]
    if {[llength $rest] == 1 && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  set out_net [odb::dbNet_create $block "scan_out_net_$k"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_net
  [$gate findITerm X] connect $out_net
  $c2p connect $out_net
  scampi::place_beside $gate [lindex $last 0]
  puts "scan_stitch: chain $k from scan_in\[$k\] to scan_out\[$k\], $length flops"
}
puts "scan_stitch: $lockups lockup latches"

# tie the new cells to the supplies
global_connect
