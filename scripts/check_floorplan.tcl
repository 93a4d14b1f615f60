# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/util.tcl

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$::env(FLOW_RESULTS)/3_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root/flow/config.mk"}]
puts "check_floorplan: $database"
puts "check_floorplan: settings $settings"
read_db $database
set block [ord::get_db_block]

set failures 0
proc report {name ok detail} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# read a setting from the flow settings file
proc setting {path name} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $line -> _ found]} { set value $found }
  }
  return $value
}

set target [setting $settings CORE_TARGET_UTILIZATION]
set halo [lindex [setting $settings MACRO_PLACE_HALO] 0]
set tolerance 2.0

# Utilization

lassign [scampi::core_box $block] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[scampi::um [$master getWidth]] * [scampi::um [$master getHeight]]}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} { incr unplaced }
  }
}
# The target is the finished chip's. Before the tree and the repairs have
# added their cells, the core only has to leave room for them.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$final} {
  report utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%% within %.1f points" \
      $utilization $cell_area $macro_area $core_area $target $tolerance]
} else {
  report utilization [expr {$utilization <= $target + $tolerance}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2) before the tree and the repairs, at most the final target %s%% plus %.1f points" \
      $utilization $cell_area $macro_area $core_area $target $tolerance]
}
report placed [expr {$unplaced == 0}] "$unplaced standard cells unplaced"

set die [$block getDieArea]
set die_w [scampi::um [$die dx]]
set die_h [scampi::um [$die dy]]
report square_die [expr {abs($die_w - $die_h) < 0.01}] [format "die %.2f x %.2f um" $die_w $die_h]
report square_core [expr {abs(($core_x1 - $core_x0) - ($core_y1 - $core_y0)) < 4.0}] \
  [format "core %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Macros: orientation, halos, pin edges and stacking

set macros [scampi::macros $block]
set all_macros [concat [dict get $macros coef] [dict get $macros edge] [dict get $macros count_a] [dict get $macros count_b]]
set boxes {}
foreach inst $all_macros {
  set box [$inst getBBox]
  lappend boxes [list $inst [scampi::um [$box xMin]] [scampi::um [$box yMin]] [scampi::um [$box xMax]] [scampi::um [$box yMax]]]
}

foreach item $boxes {
  lassign $item inst x0 y0 x1 y1
  set name [$inst getName]
  set orient [$inst getOrient]
  report orientation [expr {$orient in {R0 MX}}] "$name is $orient"
  report macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"
  report macro_inside [expr {$x0 >= $core_x0 - 0.001 && $y0 >= $core_y0 - 0.001 && $x1 <= $core_x1 + 0.001 && $y1 <= $core_y1 + 0.001}] \
    [format "%s spans (%.1f %.1f) to (%.1f %.1f)" $name $x0 $y0 $x1 $y1]

  # the pin edge faces a channel with rows, inside the core and clear of macros
  if {$orient eq "MX"} {
    set face [list $x0 $y1 $x1 [expr {$y1 + $halo + 20.0}]]
  } else {
    set face [list $x0 [expr {$y0 - $halo - 20.0}] $x1 $y0]
  }
  lassign $face fx0 fy0 fx1 fy1
  set clear [expr {$fy0 >= $core_y0 - 0.001 && $fy1 <= $core_y1 + 0.001}]
  foreach other $boxes {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$other_inst eq $inst} continue
    if {$ox0 < $fx1 && $ox1 > $fx0 && $oy0 < $fy1 && $oy1 > $fy0} { set clear 0 }
  }
  report pin_edge $clear "$name pins face [expr {$orient eq {MX} ? {up} : {down}}] into a logic channel"

  # no other macro and no standard cell inside the halo
  set hx0 [expr {$x0 - $halo}]
  set hy0 [expr {$y0 - $halo}]
  set hx1 [expr {$x1 + $halo}]
  set hy1 [expr {$y1 + $halo}]
  set intruders 0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {![string match CORE* [$master getType]] || [$master isFiller] || ![$cell isPlaced]} continue
    set cbox [$cell getBBox]
    if {[scampi::um [$cbox xMax]] > $hx0 && [scampi::um [$cbox xMin]] < $hx1 &&
        [scampi::um [$cbox yMax]] > $hy0 && [scampi::um [$cbox yMin]] < $hy1} { incr intruders }
  }
  set rows_inside 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[scampi::um [$rbox xMax]] > $hx0 + 0.01 && [scampi::um [$rbox xMin]] < $hx1 - 0.01 &&
        [scampi::um [$rbox yMax]] > $hy0 + 0.01 && [scampi::um [$rbox yMin]] < $hy1 - 0.01} { incr rows_inside }
  }
  report halo [expr {$intruders == 0 && $rows_inside == 0}] \
    "$name keeps $halo um clear: $intruders cells and $rows_inside rows inside"
}

set overlaps 0
foreach a $boxes {
  foreach b $boxes {
    if {[lindex $a 0] eq [lindex $b 0]} continue
    lassign $a ia ax0 ay0 ax1 ay1
    lassign $b ib bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0} { incr overlaps }
  }
}
report macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping macro pairs"

# across the core, at most two macros on any horizontal line
set most 0
for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + 2.0}]} {
  set count 0
  foreach item $boxes { if {[lindex $item 2] < $y && [lindex $item 4] > $y} { incr count } }
  set most [expr {max($most, $count)}]
}
report side_by_side [expr {$most <= 2}] "at most $most macros side by side across the core"

# channel blockages steer global placement and are lifted after it
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr channels }
}
set lifted [odb::dbIntProperty_find $block channel_blockages]
if {$lifted ne "NULL"} { incr channels [$lifted getValue] }
report channel_blockages [expr {$channels >= 4}] "$channels channels held to the placer's density"

# Pads: sides, clock in the middle, supplies spread

set die_x1 [scampi::um [$die xMax]]
set die_y1 [scampi::um [$die yMax]]
proc pad_side {inst die_x1 die_y1} {
  set box [$inst getBBox]
  set cx [expr {([scampi::um [$box xMin]] + [scampi::um [$box xMax]]) / 2.0}]
  set cy [expr {([scampi::um [$box yMin]] + [scampi::um [$box yMax]]) / 2.0}]
  set distances [dict create west $cx east [expr {$die_x1 - $cx}] south $cy north [expr {$die_y1 - $cy}]]
  set side west
  dict for {name distance} $distances { if {$distance < [dict get $distances $side]} { set side $name } }
  return $side
}
proc along {inst side} {
  set box [$inst getBBox]
  if {$side in {west east}} { return [scampi::um [$box yMin]] }
  return [scampi::um [$box xMin]]
}

set by_side [dict create]
dict for {side ports} [scampi::side_ports] {
  set wrong {}
  set signal_positions {}
  foreach port $ports {
    set inst [scampi::pad_of_port $block $port]
    if {$inst eq "NULL"} { lappend wrong "$port (no pad)"; continue }
    set found [pad_side $inst $die_x1 $die_y1]
    if {$found ne $side} { lappend wrong "$port ($found)" }
    lappend signal_positions [list [along $inst $side] $port]
  }
  report pin_side [expr {[llength $wrong] == 0}] "$side side holds [llength $ports] signal pads[expr {[llength $wrong] ? ", misplaced: $wrong" : ""}]"
  set sorted [lsort -real -index 0 $signal_positions]
  set clock_index [lsearch -index 1 $sorted [lindex $ports 0]]
  set middle [expr {([llength $sorted] - 1) / 2.0}]
  report clock_pad [expr {abs($clock_index - $middle) <= 1.0}] \
    "[lindex $ports 0] is pad [expr {$clock_index + 1}] of [llength $sorted] on the $side side"
  dict set by_side $side $sorted
}

set supply_counts [dict create]
set supply_positions [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} continue
  set side [pad_side $inst $die_x1 $die_y1]
  dict incr supply_counts $side,$kind
  dict lappend supply_positions $side [list [along $inst $side] $kind]
}
dict for {side pairs} [scampi::side_supplies] {
  set counts [lmap kind {Vdd Vss IOVdd IOVss} {expr {[dict exists $supply_counts $side,$kind] ? [dict get $supply_counts $side,$kind] : 0}}]
  report supply_pads [expr {$counts eq [list $pairs $pairs 1 1]}] \
    "$side side holds [lindex $counts 0] VDD, [lindex $counts 1] VSS, [lindex $counts 2] IOVDD and [lindex $counts 3] IOVSS pads"
}

# no supply pad abuts another pad along its side
set abutting 0
set row_pads [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set side [pad_side $inst $die_x1 $die_y1]
  set box [$inst getBBox]
  set low [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  set high [expr {$side in {west east} ? [$box yMax] : [$box xMax]}]
  dict lappend row_pads $side [list $low $high $inst]
}
dict for {side list} $row_pads {
  set list [lsort -integer -index 0 $list]
  for {set i 1} {$i < [llength $list]} {incr i} {
    lassign [lindex $list [expr {$i - 1}]] low_a high_a a
    lassign [lindex $list $i] low_b high_b b
    if {$low_b > $high_a} continue
    if {[regexp {Vdd|Vss} [[$a getMaster] getName]] || [regexp {Vdd|Vss} [[$b getMaster] getName]]} {
      puts "check_floorplan: [$a getName] abuts [$b getName]"
      incr abutting
    }
  }
}
report supply_spacing [expr {$abutting == 0}] "$abutting supply pads abut another pad"

# Scan chains

set chains [setting $settings SCAN_CHAINS]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[scampi::is_flop $inst]} { dict set flops [$inst getName] 0 }
}
set pairs [scampi::synchronizer_pairs $block]

# the chain pins reached from a net, through buffers and the delay cells
# of hold repair
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($cell eq "sg13g2_dllrq_1" && $pin eq "D") || [string match scan_out_gate_* [$inst getName]]} {
        lappend sinks $iterm
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $cell]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $sinks
}

# whether a net reaches a pad, through the buffers and delay cells that
# repair puts on it
proc reaches {pad net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $pad} { return 1 }
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm X] getNet] }
    }
  }
  return 0
}

set lengths {}
set missing_lockups 0
set bad_lockups 0
set sync_breaks 0
set chain_errors {}
for {set k 0} {$k < $chains} {incr k} {
  set in_pad [scampi::pad_of_port $block "scan_in\[$k\]"]
  set out_pad [scampi::pad_of_port $block "scan_out\[$k\]"]
  set net [scampi::core_net_of_pad $in_pad]
  set length 0
  set last ""
  set last_root ""
  set ended 0
  for {set step 0} {$step < 1000000} {incr step} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} { lappend chain_errors "chain $k has [llength $sinks] chain loads after $length flops"; break }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    set cell [[$inst getMaster] getName]
    if {[string match scan_out_gate_* [$inst getName]]} {
      if {![reaches $out_pad [[$inst findITerm X] getNet]]} { lappend chain_errors "chain $k does not end at scan_out\[$k\]" }
      if {$last ne "" && [dict exists $pairs $last]} { incr sync_breaks }
      set ended 1
      break
    }
    if {$cell eq "sg13g2_dllrq_1"} {
      set tie [[$inst findITerm RESET_B] getNet]
      set tied 0
      if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] { if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { set tied 1 } }
      }
      if {!$tied} { incr bad_lockups }
      set net [[$inst findITerm Q] getNet]
      set last_root "lockup"
      continue
    }
    set name [$inst getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} { lappend chain_errors "chain $k meets $name twice or off the list"; break }
    dict set flops $name [expr {$k + 1}]
    set root [lindex [scampi::clock_domain [$inst findITerm CLK]] 0]
    if {$last ne "" && [dict exists $pairs $last] && [dict get $pairs $last] ne $name} { incr sync_breaks }
    if {$last_root ne "" && $last_root ne "lockup" && $last_root ne $root} { incr missing_lockups }
    set last $name
    set last_root $root
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {!$ended} { lappend chain_errors "chain $k never reaches scan_out\[$k\]" }
  lappend lengths $length
}
set outside 0
dict for {name chain} $flops { if {!$chain} { incr outside } }
report scan_chains [expr {[llength $chain_errors] == 0}] \
  "$chains chains from scan_in to scan_out[expr {[llength $chain_errors] ? ": [join $chain_errors {; }]" : ""}]"
report scan_coverage [expr {$outside == 0}] "[dict size $flops] flops, $outside outside every chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
report scan_balance [expr {$longest - $shortest <= 2}] "chain lengths $lengths"
report scan_lockups [expr {$missing_lockups == 0 && $bad_lockups == 0}] \
  "$missing_lockups clock root changes without a lockup, $bad_lockups lockups without RESET_B tied high"
report scan_synchronizers [expr {$sync_breaks == 0}] "$sync_breaks chains leave a synchronizer's first stage elsewhere than its second"

# Routing layers

set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set bottom [setting $settings MIN_ROUTING_LAYER]
set top [setting $settings MAX_ROUTING_LAYER]
report routing_layers [expr {$bottom in $layers && $top in $layers && $top eq "TopMetal1"}] \
  "signals on $bottom to $top, allowed Metal1 to TopMetal1"

# TopMetal2 lines wider than 5 um that run side by side for over 50 um stand 5 um apart
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set wide {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2} continue
      lappend wide [list [$net getName] [scampi::um [$box xMin]] [scampi::um [$box yMin]] [scampi::um [$box xMax]] [scampi::um [$box yMax]]]
    }
  }
}
set close 0
set count [llength $wide]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $wide $i] na ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $wide $j] nb bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= 5.0 && min($bx1 - $bx0, $by1 - $by0) <= 5.0} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} { incr close }
  }
}
report tm2_spacing [expr {$close == 0}] "$close pairs of wide TopMetal2 lines closer than 5 um over 50 um, of $count lines"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
