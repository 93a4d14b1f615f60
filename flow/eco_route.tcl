# Route again the nets that the final ECO's router left with a marker

# The final ECO routes only the nets that it changes, on guides that global
# routing draws in incremental mode. Those guides do not see an obstruction
# made after the database is read, so the Metal4 band that the final ECO
# lays along the counter macros' pin side does not move them: on run L1 the
# nets that join an A_DIN pin in the west half of a bank 2 counter macro to
# its twin 430 um east kept their trunks on Metal5 in the routing row just
# inside the macro's pin edge, and the router left 15 shorts and spacing
# markers there among five such nets. A net whose loads include two pins of
# one macro more than 100 um apart gets a buffer next to the pin farther from
# its driver, just outside the macro, which drives that pin alone, so that
# the trunk between them runs in the standard cell rows. Every marker net is
# then routed again, and nothing else moves.
source $::env(FLOW_SCRIPTS)/util.tcl
read_db $::env(RESULTS_DIR)/5_6_eco_final.odb
set block [ord::get_db_block]
set split_reach [scampi::dbu 100.0]
set split_offset [scampi::dbu 12.0]
set split_master [[ord::get_db] findMaster sg13g2_buf_4]

# signal nets that a router report names, in name order
proc route_marker_nets {report} {
  if {![file readable $report]} { error "eco_route: no router report $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set names $name 1
  }
  return [lsort [dict keys $names]]
}

proc route_marker_count {report} {
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}

# the macro pin of a net that is to get its own buffer, or "" if its loads
# hold no two pins of one macro more than the reach apart
proc route_split_pin {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} { return "" }
  set spread 0
  foreach a $loads {
    foreach b $loads {
      if {[$a getInst] ne [$b getInst]} continue
      lassign [$a getAvgXY] found ax ay
      lassign [$b getAvgXY] found bx by
      set spread [expr {max($spread, abs($ax - $bx) + abs($ay - $by))}]
    }
  }
  if {$spread <= $::split_reach} { return "" }
  lassign [$driver getAvgXY] found dx dy
  set far ""
  set best -1
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $best} { set best $distance; set far $iterm }
  }
  return $far
}

set split_count 0
proc route_split {net} {
  set far [route_split_pin $net]
  if {$far eq ""} { return "" }
  set block [ord::get_db_block]
  set index $::split_count
  incr ::split_count
  lassign [$far getAvgXY] found x y
  set box [[$far getInst] getBBox]
  # just outside the macro's edge on the pin's side
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {$y + $::split_offset}]
  } else {
    set y [expr {$y - $::split_offset - [$::split_master getHeight]}]
  }
  set inst [odb::dbInst_create $block $::split_master eco_split_$index]
  set new [odb::dbNet_create $block eco_split_net_$index]
  $far disconnect
  $far connect $new
  [$inst findITerm X] connect $new
  [$inst findITerm A] connect $net
  $inst setLocation [expr {$x - [scampi::dbu 2.0]}] $y
  $inst setPlacementStatus PLACED
  puts "eco_route: [$net getName] split, eco_split_$index drives [[$far getInst] getName]/[[$far getMTerm] getName]"
  return $new
}

proc route_round {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set nets {}
  set added {}
  foreach name $names {
    set net [$block findNet $name]
    lappend nets $net
    set new [route_split $net]
    if {$new ne ""} { lappend added $new }
  }
  set nets [concat $nets $added]
  if {[llength $added] > 0} {
    # put the new buffers in place with every other cell held
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_split_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set markers [route_marker_count $report]
  puts "eco_route: [llength $nets] nets routed again, $markers router markers"
  return $markers
}

set report $::env(REPORTS_DIR)/5_6_eco_final_drc.rpt
set names [route_marker_nets $report]
set markers [route_marker_count $report]
puts "eco_route: $markers router markers on [llength $names] signal nets after the final ECO"
if {$markers > 0 && [llength $names] == 0} { error "eco_route: markers on supply nets alone, which this step does not route" }
if {$markers > 0} {
  remove_fillers
  for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
    set markers [route_round $names]
    puts "eco_route: round $round: $markers router markers"
    if {$markers > 0} { set names [route_marker_nets $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt] }
  }

  # antennas on the routed nets, with diodes alone and every other cell held
  set antenna_nets [check_antennas]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    repair_antennas -ratio_margin 30 -diode_only
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set markers [route_marker_count $::env(REPORTS_DIR)/5_7_eco_route_drc.rpt]
    set antenna_nets [check_antennas]
    puts "eco_route: antenna round $round: $antenna_nets nets over the antenna rule, $markers router markers"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_7_eco_route_antennas.log

  filler_placement $::env(FILL_CELLS)
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
  check_placement
}
puts "eco_route: $markers router markers left, $split_count nets split"
write_db $::env(RESULTS_DIR)/5_7_eco_route.odb
file copy -force $::env(RESULTS_DIR)/5_6_eco_final.sdc $::env(RESULTS_DIR)/5_7_eco_route.sdc
puts "eco_route: done"
