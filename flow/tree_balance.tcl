# Core tree balance

# The tree builder gives the clock gates a tree of their own and each gate's
# registers a small tree below it, and balances neither against the
# registers on the free tree. The target is the arrival that three quarters
# of the core registers reach at the slow corner. The free tree is delayed
# at its root, each gate is hung from an earlier branch or delayed, then
# each leaf, until every node's registers lie within one step of the target,
# and the registers still far from it move to a nearby leaf.
set balance_step 0.10
set balance_reach [scampi::dbu 600.0]
set balance_rounds 12
set balance_move_rounds 3
set balance_quantile 0.75
set balance_window 0.15
set balance_delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set scampi::tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set scampi::tap_delay 0.15
set block [ord::get_db_block]

# core registers below a clock net, through buffers, as far as the next gate
proc scampi::registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scampi::is_flop $inst]} {
      lappend found "[$inst getName]/CLK"
    } elseif {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      lappend found {*}[scampi::registers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

# leaf buffers over core registers, free or gated
proc scampi::leaf_buffers {block} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![scampi::is_flop $inst]} continue
      if {[lindex [scampi::clock_domain [$inst findITerm CLK]] 0] ne "ev_clk"} continue
      lappend pins "[$inst getName]/CLK"
    }
    if {[llength $pins] > 0} { dict set leaves $buffer $pins }
  }
  return $leaves
}

proc scampi::mean_of {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Split each clock net that the tree builder gave more than eight sinks
# (32 on the drain gate's root on run J) into groups of eight around a
# buffer each, by location.
proc scampi::split_group {sinks} {
  if {[llength $sinks] <= 8} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{index a b} {
    expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
  }} $index] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scampi::split_group [lrange $sorted 0 [expr {$half - 1}]]] [scampi::split_group [lrange $sorted $half end]]]
}
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [scampi::sink_count $net] <= 8} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach group [scampi::split_group $sinks] {
    set buffer [odb::dbInst_create $block $split_master "tree_split_$split"]
    set grouped [odb::dbNet_create $block "tree_split_net_$split"]
    incr split
    $grouped setSigType CLOCK
    set sx 0
    set sy 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sx $x
      incr sy $y
      $sink disconnect
      $sink connect $grouped
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $grouped
  }
  if {[scampi::sink_count $net] > 8} { error "tree_balance: [$net getName] keeps [scampi::sink_count $net] sinks after the split" }
}
puts "tree_balance: $split buffers split the clock nets over eight sinks"
if {$split > 0} {
  global_connect
  detailed_placement
}

# core clock gates and their registers; the counter macros' gates are left
# to the SRAM lead step and the sort clock gate to its own step
set gates [dict create]
set free {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell eq "sg13g2_slgcp_1"} {
    set clock [$inst findITerm CLK]
    if {[lindex [scampi::clock_domain $clock] 0] ne "ev_clk"} continue
    if {[string match *u_macro_gate* [$inst getName]] || [string match *u_sort_clock* [$inst getName]]} continue
    set pins [scampi::registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] > 0} { dict set gates $inst $pins }
  } elseif {[scampi::is_flop $inst]} {
    set clock [$inst findITerm CLK]
    if {[lindex [scampi::clock_domain $clock] 0] ne "ev_clk"} continue
    if {[scampi::gate_above [$clock getNet]] eq "NULL"} { lappend free "[$inst getName]/CLK" }
  }
}
set all $free
foreach pins [dict values $gates] { lappend all {*}$pins }

proc scampi::spread_line {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  return [format "%d registers from %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [scampi::mean_of $pins]]
}

estimate_parasitics -placement
set arrivals [lsort -real [lmap pin $all {get_property [get_pins $pin] arrival_max_rise}]]
set target [lindex $arrivals [expr {int($balance_quantile * [llength $arrivals])}]]
puts [format "tree_balance: before, %s, target %.3f ns, %d gates" [scampi::spread_line $all] $target [dict size $gates]]
set added 0

# root of the free registers' tree: the highest buffer above a free register
# with no gate or macro below it
proc scampi::has_gate_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp slgcp $cell] || [string match RM_IHPSG13_* $cell]} { return 1 }
    if {[regexp {^sg13g2_buf} $cell] && [scampi::has_gate_below [[$inst findITerm X] getNet]]} { return 1 }
  }
  return 0
}
set iterm [sta::sta_to_db_pin [get_pins [lindex $free 0]]]
set root "NULL"
set net [$iterm getNet]
for {set depth 0} {$depth < 40} {incr depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} break
  set buffer [$driver getInst]
  if {![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} break
  if {[scampi::has_gate_below $net]} break
  set root $buffer
  set net [[$buffer findITerm A] getNet]
}
if {$root eq "NULL"} { error "tree_balance: no root buffer of the free registers' tree" }

# Delay the free tree at its root, one buffer at a time.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_delays 0
while {[scampi::mean_of $free] < $target - $balance_step / 2 && $root_delays < 12} {
  scampi::delay_node $block [$root findITerm A] $root_master "root_$root_delays"
  incr root_delays
  estimate_parasitics -placement
}
puts [format "tree_balance: free tree below %s, %d root buffers, %s" [$root getName] $root_delays [scampi::spread_line $free]]

# Move a node to an earlier branch or delay it, by its registers' mean, or
# by its latest register where that is more than the window late, so that a
# gate whose registers spread far is hung early and its early leaves are
# delayed after it. A node that has been delayed is not moved again, so that
# moves and delays do not chase each other as the moved nodes load the
# branches above them, but a delayed node that turns out late loses its
# last delay buffer, once.
proc scampi::balance_node {block iterm pins target step reach master index_name {move_above 0} {window 0}} {
  upvar 1 $index_name index
  variable delayed_nodes
  variable settled_nodes
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set offset [expr {[scampi::mean_of $pins] - $target}]
  if {$window > 0} {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    set offset [expr {max($offset, $latest - $target - $window)}]
  }
  if {$offset > $step && [info exists delayed_nodes($key)]} {
    set net [$iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match tree_delay_* [$buffer getName]]} { return "held late" }
    set feed [[$buffer findITerm A] getNet]
    $iterm disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $feed
    unset delayed_nodes($key)
    set settled_nodes($key) 1
    return "undelayed"
  }
  if {$offset > $step} {
    if {[info exists settled_nodes($key)]} { set move_above $step }
    if {$move_above <= 0 || $offset <= $move_above} { return "held late" }
    set pin [get_pins $key]
    return [scampi::hang_earlier $block [list $iterm] [expr {[get_property $pin arrival_max_rise] - $offset}] \
      $reach $scampi::tap_master $scampi::tap_delay index]
  }
  if {$offset < -$step} {
    if {[info exists settled_nodes($key)]} { return "settled" }
    set delayed_nodes($key) 1
    scampi::delay_node $block $iterm $master $index
    incr index
    return "delayed"
  }
  return "met"
}

# gates first, then the leaf buffers over core registers
for {set round 0} {$round < $balance_rounds} {incr round} {
  set results [dict create]
  dict for {gate pins} $gates {
    dict incr results [scampi::balance_node $block [$gate findITerm CLK] $pins $target \
      $balance_step $balance_reach $balance_delay_master added \
      [expr {$round < $balance_move_rounds ? $balance_step : 0}] $balance_window]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "tree_balance: gate round $round, $results"
  if {[llength [dict filter $results key moved* delayed undelayed]] == 0 && $round >= $balance_move_rounds} break
}
puts [format "tree_balance: gates balanced, %s" [scampi::spread_line $all]]


# Delay the leaves whose registers arrive early. Only the leaves that are
# more than the window late are moved, in the first two rounds, since each
# move loads the branch that it joins.
set leaf_move_above 0.15
for {set round 0} {$round < $balance_rounds} {incr round} {
  set results [dict create]
  dict for {buffer pins} [scampi::leaf_buffers $block] {
    dict incr results [scampi::balance_node $block [$buffer findITerm A] $pins $target \
      $balance_step $balance_reach $balance_delay_master added \
      [expr {$round < 2 ? $leaf_move_above : 0}]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "tree_balance: leaf round $round, $results"
  if {$round > 1 && [llength [dict filter $results key moved* delayed undelayed]] == 0} break
}
puts [format "tree_balance: leaves delayed, %s" [scampi::spread_line $all]]

# Move each register that is still far from the target to a nearby leaf of
# its own gate or of the free tree, whose registers arrive near the target
# and which has room under the fanout limit.
set register_reach [scampi::dbu 150.0]
set register_window 0.15
set leaves [dict create]
dict for {buffer pins} [scampi::leaf_buffers $block] {
  set net [[$buffer findITerm X] getNet]
  lassign [$buffer getLocation] bx by
  dict lappend leaves [scampi::tree_top $net] [list $net $bx $by [expr {[scampi::mean_of $pins] - $target}]]
}
set moved_registers 0
foreach pin $all {
  set offset [expr {[get_property [get_pins $pin] arrival_max_rise] - $target}]
  if {abs($offset) <= $register_window} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set old [$iterm getNet]
  set top [scampi::tree_top $old]
  if {![dict exists $leaves $top]} continue
  lassign [[$iterm getInst] getLocation] x y
  set best "NULL"
  set best_offset $register_window
  foreach entry [dict get $leaves $top] {
    lassign $entry net bx by leaf_offset
    if {$net eq $old || [scampi::sink_count $net] >= 8} continue
    if {abs($bx - $x) + abs($by - $y) > $register_reach} continue
    if {abs($leaf_offset) < abs($best_offset)} {
      set best $net
      set best_offset $leaf_offset
    }
  }
  if {$best eq "NULL"} continue
  $iterm disconnect
  $iterm connect $best
  incr moved_registers
}
estimate_parasitics -placement
puts "tree_balance: $moved_registers registers moved to a leaf nearer the target"

puts [format "tree_balance: after, %s, %d tap and delay buffers" [scampi::spread_line $all] $added]
global_connect
detailed_placement
