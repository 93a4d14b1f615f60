# Reset buffer trees

source $::env(FLOW_SCRIPTS)/util.tcl

namespace eval reset_tree {
  variable fanout 8
  # Every tree net is held to this slew at the slow corner, which an
  # sg13g2_buf_2 meets on eight reset pins and a short wire.
  variable slew 0.25
  # A wire of this length (um) has about 0.1 ns of slew of its own at the
  # slow corner, so longer ones are repeated.
  variable reach 500
  variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  variable drive
  variable pin_caps
  variable blocked {}
  variable core
}

proc reset_tree::is_sequential {inst} {
  foreach iterm [$inst getITerms] {
    if {[regexp {^(CLK|GATE|GATE_N)$} [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}

# output net of a removable buffer or inverter
proc reset_tree::through {inst pattern} {
  if {[$inst isDoNotTouch] || ![regexp $pattern [[$inst getMaster] getName]]} { return "NULL" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "NULL" }
    return $net
  }
  return "NULL"
}

# buffers, inverter pairs, nets and sinks below a net
proc reset_tree::collect {root} {
  set buffer {^sg13g2_(buf|clkbuf)_[0-9]+$}
  set inverter {^sg13g2_(inv|clkinv)_[0-9]+$}
  set tree [dict create buffers {} inverters {} nets {} sinks {}]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]

      # follow a buffer
      set out [reset_tree::through $inst $buffer]
      if {$out ne "NULL"} {
        dict lappend tree buffers $inst
        dict lappend tree nets $out
        lappend pending $out
        continue
      }

      # follow an inverter only when every load of its output inverts again
      set middle [reset_tree::through $inst $inverter]
      set seconds {}
      if {$middle ne "NULL"} {
        foreach load [$middle getITerms] {
          if {![$load isInputSignal]} continue
          set second [$load getInst]
          if {[reset_tree::through $second $inverter] eq "NULL"} {
            set seconds {}
            break
          }
          lappend seconds $second
        }
      }
      if {[llength $seconds] > 0} {
        dict lappend tree inverters $inst
        dict lappend tree nets $middle
        foreach second $seconds {
          set out [reset_tree::through $second $inverter]
          dict lappend tree inverters $second
          dict lappend tree nets $out
          lappend pending $out
        }
        continue
      }

      dict lappend tree sinks $iterm
    }
  }
  return $tree
}

proc reset_tree::reset_pins {sinks} {
  set count 0
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr count }
  }
  return $count
}

# first net after a synchronizer that reaches reset pins
proc reset_tree::find_root {start} {
  set frontier [list $start]
  set seen [dict create $start 1]
  for {set depth 0} {$depth < 5 && [llength $frontier] > 0} {incr depth} {
    set found {}
    foreach net $frontier {
      if {[reset_tree::reset_pins [dict get [reset_tree::collect $net] sinks]] > 0} { lappend found $net }
    }
    if {[llength $found] > 1} {
      error "reset_tree: more than one reset net behind [$start getName]: [lmap net $found {$net getName}]"
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE" || [reset_tree::is_sequential $inst]} continue
        foreach out [$inst getITerms] {
          set out_net [$out getNet]
          if {![$out isOutputSignal] || $out_net eq "NULL" || [dict exists $seen $out_net]} continue
          dict set seen $out_net 1
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  return "NULL"
}

# whether a net feeds a cell through logic
proc reset_tree::depends_on {inst target depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$net eq $target} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0} continue
    set source [$driver getInst]
    if {[[$source getMaster] getType] ne "CORE" || [reset_tree::is_sequential $source]} continue
    if {[reset_tree::depends_on $source $target [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

proc reset_tree::pin_cap {iterm} {
  variable pin_caps
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists pin_caps($key)]} {
    set pin_caps($key) 0.0
    foreach port [get_lib_pins -quiet */$key] {
      set pin_caps($key) [expr {max($pin_caps($key), [get_property $port capacitance])}]
    }
  }
  return $pin_caps($key)
}

# smallest buffer for a load at the slew target
proc reset_tree::size_for {load} {
  variable sizes
  variable drive
  variable slew
  foreach size $sizes {
    if {[dict get $drive $size] * $load <= $slew} { return $size }
  }
  return [lindex $sizes end]
}

# Split points {x y cap iterm} into count groups of at most the fanout,
# cutting across the wider side of their box at the widest gap that keeps
# the count and leaves each side at least a quarter of the points.
proc reset_tree::partition {points count} {
  variable fanout
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set values [lmap point $sorted {lindex $point $axis}]
  set total [llength $sorted]
  set cut [expr {int(round(double($total) * ($count / 2) / $count))}]
  set widest -1
  for {set k [expr {max(1, $total / 4)}]} {$k <= 3 * $total / 4 && $k < $total} {incr k} {
    if {($k + $fanout - 1) / $fanout + ($total - $k + $fanout - 1) / $fanout != $count} continue
    set gap [expr {[lindex $values $k] - [lindex $values [expr {$k - 1}]]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  set low [lrange $sorted 0 [expr {$cut - 1}]]
  set high [lrange $sorted $cut end]
  return [concat \
    [reset_tree::partition $low [expr {([llength $low] + $fanout - 1) / $fanout}]] \
    [reset_tree::partition $high [expr {([llength $high] + $fanout - 1) / $fanout}]]]
}

# move a point off the macros and their halos, and into the core
proc reset_tree::placeable {x y} {
  variable blocked
  variable core
  for {set step 0} {$step < 8} {incr step} {
    set inside "NULL"
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq "NULL"} break
    lassign $inside x0 y0 x1 y1
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  lassign $core x0 y0 x1 y1
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# placed buffer driving a new net
proc reset_tree::add_buffer {name net_name size x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $size]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm X] connect $net
  foreach iterm $loads { $iterm connect $net }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# cell area in um2
proc reset_tree::area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [scampi::um [$master getWidth]] * [scampi::um [$master getHeight]]}]
  }
  return $area
}

# legalize new buffers around fixed cells
proc reset_tree::legalize {buffers} {
  set fresh [dict create]
  foreach buffer $buffers { dict set fresh $buffer 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $fresh $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# largest fanout and worst slew of nets
proc reset_tree::measure {nets} {
  set largest 0
  set worst 0.0
  foreach net $nets {
    set largest [expr {max($largest, [scampi::sink_count $net])}]
    foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return [list $largest $worst]
}

# Check that a rebuilt tree reaches exactly the sinks it had, through its
# own buffers, within the fanout limit.
proc reset_tree::verify {label root expected prefix} {
  variable fanout
  set tree [reset_tree::collect $root]
  set names [lsort [lmap iterm [dict get $tree sinks] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {$names ne [lsort $expected]} {
    error "reset_tree: $label tree reaches [llength $names] sinks, expected [llength $expected]"
  }
  foreach inst [concat [dict get $tree buffers] [dict get $tree inverters]] {
    if {![string match $prefix* [$inst getName]]} {
      error "reset_tree: $label tree still holds [$inst getName]"
    }
  }
  foreach net [concat [list $root] [dict get $tree nets]] {
    if {[scampi::sink_count $net] > $fanout} {
      error "reset_tree: $label net [$net getName] has fanout [scampi::sink_count $net]"
    }
  }
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the reset synchronizers
# A reset synchronizer is a synchronizer pair whose first stage samples a
# tie-high cell.
set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clocks [get_full_name $source] [get_full_name $clock] }
}
set synchronizers [dict create]
dict for {first second} [scampi::synchronizer_pairs $block] {
  set first_inst [$block findInst $first]
  set data [[$first_inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set driver [$data getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} continue
  set port [lindex [scampi::clock_domain [$first_inst findITerm CLK]] 0]
  if {![dict exists $clocks $port]} { error "reset_tree: synchronizer $first is clocked from $port, which no clock is defined on" }
  set clock [dict get $clocks $port]
  dict lappend synchronizers $clock [list $first $second]
  puts "reset_tree: $clock reset synchronizer $first, $second"
}

# rst_n is released through a synchronizer in each of these clocks. The SPI
# frame logic has none, since spi_clk runs only during frames.
foreach clock {core_clk rd_clk} {
  if {![dict exists $synchronizers $clock]} { error "reset_tree: no reset synchronizer found in $clock" }
}

# Find each reset net behind its test mode mux
set test_net [scampi::core_net_of_pad [scampi::pad_of_port $block test_mode]]
if {$test_net eq "NULL"} { error "reset_tree: no core net on the test_mode pad" }
set trees [dict create]
# A clock may have a second, local reset synchronizer, such as the readout
# port's, which also takes the soft resets. The chip reset's tree is the one
# with the most reset pins; the others are left as synthesis built them.
dict for {clock pairs} $synchronizers {
  set best ""
  set best_pins -1
  foreach pair $pairs {
    set second [$block findInst [lindex $pair 1]]
    set root [reset_tree::find_root [[$second findITerm Q] getNet]]
    if {$root eq "NULL"} { error "reset_tree: no reset net found behind $clock synchronizer [$second getName]" }
    set pins [reset_tree::reset_pins [dict get [reset_tree::collect $root] sinks]]
    if {$pins > $best_pins} {
      if {$best ne ""} { puts "reset_tree: $clock reset synchronizer [lindex $best 1] serves [lindex $best 2] reset pins, left as it is" }
      set best [list $root [$second getName] $pins]
      set best_pins $pins
    } else {
      puts "reset_tree: $clock reset synchronizer [$second getName] serves $pins reset pins, left as it is"
    }
  }
  lassign $best root
  set mux [[$root getFirstOutput] getInst]
  if {![reset_tree::depends_on $mux $test_net 3]} {
    error "reset_tree: $clock reset net [$root getName] is driven by [$mux getName], which test_mode does not reach"
  }
  set tree [reset_tree::collect $root]
  set sinks [dict get $tree sinks]
  lassign [reset_tree::measure [concat [list $root] [dict get $tree nets]]] largest worst
  puts [format "reset_tree: %s reset net %s from %s (%s), %d sinks, %d of them reset pins" \
    $clock [$root getName] [$mux getName] [[$mux getMaster] getName] [llength $sinks] [reset_tree::reset_pins $sinks]]
  puts [format "reset_tree: %s before: %d buffers and %d inverters (%.0f um2) on %d nets, largest fanout %d, worst slew %.3f ns (estimate)" \
    $clock [llength [dict get $tree buffers]] [llength [dict get $tree inverters]] \
    [reset_tree::area [concat [dict get $tree buffers] [dict get $tree inverters]]] \
    [expr {[llength [dict get $tree nets]] + 1}] $largest $worst]
  dict set trees $clock [list $root $tree]
}

# Report the reset pins that no synchronized tree reaches
set outside [dict create]
set reached [dict create]
dict for {clock entry} $trees {
  foreach iterm [dict get [lindex $entry 1] sinks] { dict set reached $iterm 1 }
}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [dict exists $reached $iterm] || ![scampi::is_flop $inst]} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  set port [lindex [scampi::clock_domain [$inst findITerm CLK]] 0]
  dict incr outside [expr {[dict exists $clocks $port] ? [dict get $clocks $port] : $port}]
}
dict for {clock count} $outside {
  puts "reset_tree: $clock has $count reset pins outside the synchronized trees, left as they are"
}

# Remove the old trees
dict for {clock entry} $trees {
  lassign $entry root tree
  foreach iterm [dict get $tree sinks] { $iterm disconnect }
  foreach inst [concat [dict get $tree buffers] [dict get $tree inverters]] { odb::dbInst_destroy $inst }
  foreach net [dict get $tree nets] { odb::dbNet_destroy $net }
  puts "reset_tree: $clock removed [llength [dict get $tree buffers]] buffers and [llength [dict get $tree inverters]] inverters"
}

# Read the buffer sizes
# Each buffer's output slew at the slow corner is close to its Liberty
# drive resistance times its load, so the resistance sizes the buffers.
set drive [dict create]
set input_cap [dict create]
foreach size $reset_tree::sizes {
  set ports [get_lib_pins -quiet */$size/X]
  if {[llength $ports] == 0} { error "reset_tree: no Liberty cell $size" }
  dict set drive $size [tcl::mathfunc::max {*}[lmap port $ports {get_property $port drive_resistance}]]
  dict set input_cap $size [tcl::mathfunc::max {*}[lmap port [get_lib_pins */$size/A] {get_property $port capacitance}]]
}
set reset_tree::drive $drive

# Collect the places to avoid
set halo [expr {[info exists ::env(MACRO_PLACE_HALO)] ? int(round([lindex $::env(MACRO_PLACE_HALO) 0] * $units)) : 0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend reset_tree::blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]
set reset_tree::core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set wire_cap [expr {$scampi_rc::signal_c * [dict get $scampi_rc::scale slow] / $units}]

# Build the new trees
# Sinks are split into groups of at most eight, each group gets a buffer at
# its centroid, and the buffers are grouped in turn until one is left. Two
# buffers beside the mux drive that one: the smallest size, so that the mux,
# itself a small gate, sees the least load, then one sized for the trunk.
set added {}
set expected [dict create]
set reach [expr {$reset_tree::reach * $units}]
dict for {clock entry} $trees {
  lassign $entry root tree
  set domain [regsub {_clk$} $clock {}]
  set prefix reset_tree_${domain}_
  set fanout $reset_tree::fanout
  set first [llength $added]
  set nodes {}
  foreach iterm [dict get $tree sinks] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "reset_tree: $clock sink [[$iterm getInst] getName] is not placed" }
    lappend nodes [list $x $y [reset_tree::pin_cap $iterm] $iterm]
  }
  dict set expected $clock [lmap iterm [dict get $tree sinks] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]

  # group level by level up to a single buffer
  set counts {}
  for {set level 1} {[llength $nodes] > 1 || $level == 1} {incr level} {
    set groups [reset_tree::partition $nodes [expr {([llength $nodes] + $fanout - 1) / $fanout}]]
    set next {}
    set index 0
    foreach group $groups {
      if {[llength $group] > $fanout} { error "reset_tree: $clock group of [llength $group] at level $level" }
      set sum_x 0.0
      set sum_y 0.0
      foreach node $group {
        set sum_x [expr {$sum_x + [lindex $node 0]}]
        set sum_y [expr {$sum_y + [lindex $node 1]}]
      }
      lassign [reset_tree::placeable [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]] x y

      # size for the pins and the half-perimeter wire to them
      set xs [concat $x [lmap node $group {lindex $node 0}]]
      set ys [concat $y [lmap node $group {lindex $node 1}]]
      set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set load [expr {$length * $wire_cap}]
      foreach node $group { set load [expr {$load + [lindex $node 2]}] }
      set size [reset_tree::size_for $load]

      set buffer [reset_tree::add_buffer ${prefix}${level}_$index ${prefix}net_${level}_$index $size $x $y [lmap node $group {lindex $node 3}]]
      lappend added $buffer
      lappend next [list $x $y [dict get $input_cap $size] [$buffer findITerm A]]
      incr index
    }
    lappend counts [llength $groups]
    set nodes $next
  }

  # drive the top buffer from beside the mux
  lassign [lindex $nodes 0] top_x top_y top_cap top_input
  lassign [[$root getFirstOutput] getAvgXY] found x y
  lassign [reset_tree::placeable $x $y] x y
  set size [reset_tree::size_for [expr {(abs($top_x - $x) + abs($top_y - $y)) * $wire_cap + $top_cap}]]
  set trunk [reset_tree::add_buffer ${prefix}trunk ${prefix}net_trunk $size $x $y [list $top_input]]
  set buffer [reset_tree::add_buffer ${prefix}root ${prefix}net_root [lindex $reset_tree::sizes 0] $x $y \
    [list [$trunk findITerm A]]]
  [$buffer findITerm A] connect $root
  lappend added $trunk $buffer
  puts "reset_tree: $clock built [llength $counts] levels below the root and trunk buffers, [join [lreverse $counts] {, }] buffers from the top"

  # Repeat long wires
  # A wire longer than the reach is cut into equal pieces with a buffer at
  # each cut, because its own resistance would slow the edge at its far end
  # whatever drives it.
  set repeaters 0
  foreach buffer [lrange $added $first end] {
    set net [[$buffer findITerm X] getNet]
    lassign [[$buffer findITerm X] getAvgXY] found x y
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      set pieces [expr {int(ceil(double(abs($load_x - $x) + abs($load_y - $y)) / $reach))}]
      if {$pieces <= 1} continue
      $load disconnect
      set from $net
      for {set piece 1} {$piece < $pieces} {incr piece} {
        lassign [reset_tree::placeable [expr {$x + ($load_x - $x) * $piece / $pieces}] [expr {$y + ($load_y - $y) * $piece / $pieces}]] cut_x cut_y
        set size [reset_tree::size_for [expr {$reach * $wire_cap + [reset_tree::pin_cap $load]}]]
        set repeater [reset_tree::add_buffer ${prefix}repeat_$repeaters ${prefix}net_repeat_$repeaters $size $cut_x $cut_y {}]
        [$repeater findITerm A] connect $from
        set from [[$repeater findITerm X] getNet]
        lappend added $repeater
        incr repeaters
      }
      $load connect $from
    }
  }
  puts "reset_tree: $clock $repeaters repeaters on wires longer than $reset_tree::reach um"
}
global_connect

reset_tree::legalize $added

# Raise the sizes where the loads still see a slow edge
# The half-perimeter is the least wire a group can have, so the sizes above
# are a floor. The root buffer keeps its size for the mux.
set changed 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set raised 0
  foreach buffer $added {
    set size [[$buffer getMaster] getName]
    set index [lsearch $reset_tree::sizes $size]
    if {$index == [llength $reset_tree::sizes] - 1 || [string match *_root [$buffer getName]]} continue
    lassign [reset_tree::measure [list [[$buffer findITerm X] getNet]]] largest worst
    if {$worst <= $reset_tree::slew} continue
    $buffer swapMaster [[ord::get_db] findMaster [lindex $reset_tree::sizes [expr {$index + 1}]]]
    incr raised
  }
  puts "reset_tree: sizing round $round, $raised buffers raised one size"
  if {$raised == 0} break
  set changed 1
}
if {$changed} { reset_tree::legalize $added }

# Check and report the new trees
estimate_parasitics -placement
dict for {clock entry} $trees {
  set root [lindex $entry 0]
  set domain [regsub {_clk$} $clock {}]
  reset_tree::verify $clock $root [dict get $expected $clock] reset_tree_${domain}_
  set tree [reset_tree::collect $root]
  set nets [concat [list $root] [dict get $tree nets]]
  lassign [reset_tree::measure $nets] largest worst
  set used [dict create]
  foreach buffer [dict get $tree buffers] { dict incr used [[$buffer getMaster] getName] }
  puts [format "reset_tree: %s after: %d buffers (%.0f um2) on %d nets, largest fanout %d, worst slew %.3f ns (estimate)" \
    $clock [llength [dict get $tree buffers]] [reset_tree::area [dict get $tree buffers]] [llength $nets] $largest $worst]
  puts "reset_tree: $clock sizes [lsort -stride 2 -dictionary $used]"
}
puts "reset_tree: done"
