# Pad ring

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]

# connect the ring's own supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# make the pad rows inside the seal ring and bond pads
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# gather the supply pads, in name order, by kind
set supplies [dict create VDD {} VSS {} IOVDD {} IOVSS {}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { dict lappend supplies VDD $inst }
    sg13g2_IOPadVss { dict lappend supplies VSS $inst }
    sg13g2_IOPadIOVdd { dict lappend supplies IOVDD $inst }
    sg13g2_IOPadIOVss { dict lappend supplies IOVSS $inst }
  }
}
foreach {kind count} {VDD 6 VSS 6 IOVDD 4 IOVSS 4} {
  if {[llength [dict get $supplies $kind]] != $count} {
    error "pads: expected $count $kind pads, found [llength [dict get $supplies $kind]]"
  }
}

# aim each side's signal group at the logic that it serves
set core [scampi::core_box $block]
lassign $core core_x0 core_y0 core_x1 core_y1
set plan [scampi::plan [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [scampi::macro_sizes $block] [lindex $::env(MACRO_PLACE_HALO) 0]]
set die [scampi::um [[$block getDieArea] xMax]]
set pad_w 80.0
set pitch [expr {$pad_w + 10.0}]
set row_start [expr {$io_offset + $::env(IO_LENGTH) + 10.0}]
set row_end [expr {$die - $io_offset - $::env(IO_LENGTH) - 10.0}]

# Lay out one side: signal pads in the plan's order with the clock moved to
# the middle, supply pads spread evenly along the side, then push them apart
# so that no two pads abut.
proc scampi::side_layout {signals supply_pads centre row_start row_end pitch pad_w} {
  set clock [lindex $signals 0]
  set rest [lrange $signals 1 end]
  set middle [expr {[llength $rest] / 2}]
  set ordered [concat [lrange $rest 0 [expr {$middle - 1}]] [list $clock] [lrange $rest $middle end]]
  set wanted {}
  set first [expr {$centre - [llength $ordered] * $pitch / 2.0}]
  foreach name $ordered { lappend wanted [list [expr {$first + [llength $wanted] * $pitch}] $name] }
  set length [expr {$row_end - $row_start}]
  set index 0
  foreach inst $supply_pads {
    set at [expr {$row_start + ($index + 0.5) * $length / [llength $supply_pads] - $pad_w / 2.0}]
    lappend wanted [list $at $inst]
    incr index
  }
  set wanted [lsort -real -index 0 $wanted]

  # legalize forwards, then backwards from the far corner
  set placed {}
  set next [expr {ceil($row_start)}]
  foreach item $wanted {
    set at [expr {max(ceil([lindex $item 0]), $next)}]
    lappend placed [list $at [lindex $item 1]]
    set next [expr {$at + $pitch}]
  }
  set limit [expr {floor($row_end - $pad_w)}]
  for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $placed $i] at name
    set at [expr {min($at, $limit)}]
    lset placed $i [list $at $name]
    set limit [expr {$at - $pitch}]
  }
  if {[lindex $placed 0 0] < $row_start} { error "pads: side too short for [llength $placed] pads" }
  return $placed
}

# supply order along each side: I/O supplies at the ends, core pairs between,
# each taken from the pads whose names carry the side where there are such
set rows [dict create west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH]
set origin [dict create west $core_y0 north $core_x0 east $core_y0 south $core_x0]
dict for {side signals} [scampi::side_ports] {
  set pairs [dict get [scampi::side_supplies] $side]
  set side_supplies [list [scampi::take_for supplies IOVDD $side]]
  for {set k 0} {$k < $pairs} {incr k} {
    lappend side_supplies [scampi::take_for supplies VDD $side] [scampi::take_for supplies VSS $side]
  }
  lappend side_supplies [scampi::take_for supplies IOVSS $side]

  set pads {}
  foreach port $signals {
    set inst [scampi::pad_of_port $block $port]
    if {$inst eq "NULL"} { error "pads: no pad cell on port $port" }
    lappend pads [$inst getName]
  }
  set supply_names [lmap inst $side_supplies {$inst getName}]
  set centre [expr {[dict get $origin $side] + [dict get $plan pad_centre $side]}]
  set layout [scampi::side_layout $pads $supply_names $centre $row_start $row_end $pitch $pad_w]
  puts "pads: $side side, [llength $layout] pads, signal group centred at [format %.0f $centre] um"
  foreach item $layout {
    lassign $item at name
    place_pad -row [dict get $rows $side] -location $at $name
  }
}

# place corners, then fill every gap so that supply pads never abut
place_corners sg13g2_Corner
set iofill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$iofill
}
connect_by_abutment

# put the bond pads over the pad cells
set bond_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset "5.0 $bond_y"

# Each signal port pin on TopMetal1 of its bond pad's stack. The bond pad's
# pad pin has the same 70 um box on Metal2 to TopMetal2, and the
# specification's layer rule keeps TopMetal2 for power: the pin that
# place_bondpad drew on TopMetal2 is drawn again on the pad's TopMetal1 shape.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer TopMetal1]
set moved 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set bond {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(IO_BONDPAD_NAME)} { lappend bond $iterm }
  }
  if {[llength $bond] != 1} { error "pads: port [$bterm getName] has [llength $bond] bond pads" }
  set bond [lindex $bond 0]
  set inst [$bond getInst]
  set master [$inst getMaster]
  set shapes {}
  foreach mpin [[$bond getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $pin_layer} continue
      # the pin covers the whole pad, so it lies on the instance's outline
      # in any orientation
      if {[$box xMin] != 0 || [$box yMin] != 0 || [$box xMax] != [$master getWidth] || [$box yMax] != [$master getHeight]} {
        error "pads: [$master getName] pin shape on TopMetal1 is not the pad's outline"
      }
      set outline [$inst getBBox]
      lappend shapes [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    }
  }
  if {[llength $shapes] != 1} { error "pads: bond pad [$inst getName] has [llength $shapes] pin shapes on TopMetal1" }
  lassign [lindex $shapes 0] x0 y0 x1 y1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x1 || [$box yMax] != $y1} {
        error "pads: port [$bterm getName] pin ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is not its bond pad's box ($x0 $y0 $x1 $y1)"
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus "FIRM"
  incr moved
}
if {$moved != $signal_ports || $moved == 0} { error "pads: $moved of $signal_ports signal port pins drawn on TopMetal1" }
puts "pads: $moved signal port pins on TopMetal1 over their bond pads"


remove_io_rows
