# Final ECO on the routed chip

# The misses that sign-off's extraction still shows after the timing ECO
# are mended one by one on the ECO's database, with sign-off's parasitics of
# that chip at all three corners: register clock pins over the clock slew
# limit, long data nets over their slew or capacitance limits, and hold.
# Only new cells move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
set ::clock_tree_built 1
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(LAYER_PARASITICS_FILE)

# Estimate new and changed nets with the wire resistance that sign-off
# extracts on the routed chip. Against each net's Steiner length, run G4's
# extraction gives about 1.3 ohm/um on signal nets over 150 um and 1.4 ohm/um
# on clock nets, where the stage-wide 2.07 and 2.49 ohm/um are means that the
# vias of short nets raise. On long nets those doubled the wire delay that
# the hold repair saw.
foreach corner $corners {
  set scale [dict get $scampi_rc::scale $corner]
  set_wire_rc -signal -corner $corner -resistance 1.3E-03 -capacitance [expr {$scampi_rc::signal_c * $scale}]
  set_wire_rc -clock -corner $corner -resistance 1.4E-03 -capacitance [expr {$scampi_rc::clock_c * $scale}]
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $::env(FUNC_SCAN_SDC_FILE)

source $::env(FLOW_SCRIPTS)/sort_port.tcl

# sign-off's parasitics for every net that exists, estimates for new ones
foreach corner $corners {
  set spef [glob -nocomplain $::env(ECO_FINAL_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} { error "eco_final: no single $corner parasitics file in $::env(ECO_FINAL_PARASITICS)" }
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement

# pins of every net, to tell which nets still match the extraction
proc final_pins {net} {
  return [lsort [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]]
}
set extracted_pins [dict create]
foreach net [get_nets *] { dict set extracted_pins [get_full_name $net] [final_pins $net] }

# Read sign-off's parasitics again and estimate only the nets whose pins
# differ from the extraction. The repair drops the extracted parasitics of
# every net that it tries a move on, even one that it undoes, and such a net
# then stays on its estimate. On run G4's chip 21 nets, most of them read
# data of edge unit E1, read 1.2 to 2.1 times their extracted capacitance,
# and hold read +0.080 ns where the restored view reads +0.003 ns. The
# warnings are muted, since a changed net names pins that the file does not
# hold for it.
proc final_restore_parasitics {} {
  suppress_message STA 1651
  foreach corner $::corners {
    read_spef -corner $corner [glob $::env(ECO_FINAL_PARASITICS)/${corner}_*.spef]
  }
  unsuppress_message STA 1651
  set estimated 0
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $::extracted_pins $name] && [dict get $::extracted_pins $name] eq [final_pins $net]} continue
    est::estimate_parasitic_net $net
    incr estimated
  }
  puts "eco_final: sign-off's parasitics read again, $estimated new or changed nets estimated"
}

# pins that report_check_types lists for one check, pads left out, since
# the output pads carry the board load beyond their own Liberty limits
proc final_violators {check corner} {
  utl::redirectStringBegin
  report_check_types $check -violators -no_line_splits -scenes $corner
  set pins {}
  foreach line [split [utl::redirectStringEnd] "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match PAD* [[[$iterm getInst] getMaster] getType]]} continue
    lappend pins [list $pin $iterm]
  }
  return $pins
}

# register clock pins over a slew at the slow corner, which pin properties
# give with every corner loaded
proc final_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "INF" && $slew > $limit} { lappend pins $pin }
  }
  return $pins
}

proc final_report {when} {
  foreach corner $::corners {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    set slew [llength [final_violators -max_slew $corner]]
    set capacitance [llength [final_violators -max_capacitance $corner]]
    puts [format "eco_final: %s, %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses off the pads" \
      $when $corner $setup $hold $slew $capacitance]
  }
  puts [format "eco_final: %s: %d register clock pins over 0.140 ns at the slow corner" $when [llength [final_clock_pins 0.140]]]
}

proc final_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

set before [final_record]
final_report "before"
remove_fillers
global_route -start_incremental

# Port registers more than 0.40 ns from their clock's mean arrival, at any
# corner, move to a leaf of the same tree within 250 um whose registers lie
# within 0.25 ns of the mean at the slow corner and which has room under the
# fanout limit of 8; the nearest such leaf is taken. Sign-off holds them to
# 0.5 ns. The tree stage balances the event and sort port registers, but
# the first flop of each scan chain counts too, since the scan inputs carry
# an input delay on core_clk in the func mode: on run K1's chip scan chain
# 1's first flop, u_hist_bank1.modify_half, sat on a leaf 0.578 ns after
# core_clk's mean at the slow corner, where every leaf around it was as late.
# The latencies are sign-off's own measure, midway between early and late
# and with the macros left out. An early register with no such leaf gets a
# buffer of its own on its clock pin, which delays it by the buffer's
# delay: on run L2's chip the sort_left and sort_right registers sat
# 0.416 ns before core_clk's mean, and no leaf within reach had both room
# and registers near the mean. The window is measured again after the moves
# and the buffers.
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source /opt/signoff/sdc.tcl
set port_window 0.40
set port_leaf_window 0.25
set port_reach [scampi::dbu 250.0]
set port_delay_cell sg13g2_buf_1
set rewired [dict create]

# offsets of the given clock pins from the clock's mean, in ns, at the
# corner where each lies farthest from it, and the leaf offsets at the slow
# corner
proc final_port_offsets {clock pins} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set offsets [dict create]
  foreach pin $pins {
    if {![dict exists $latencies $pin]} { error "eco_final: no latency at [get_full_name $pin] on $clock" }
    set worst 0.0
    dict for {corner mean} $means {
      set offset [expr {([dict get $latencies $pin $corner] - $mean) * 1e9}]
      if {abs($offset) > abs($worst)} { set worst $offset }
    }
    dict set offsets $pin $worst
  }
  return [list $offsets $latencies $means]
}
proc final_leaf_offsets {top latencies means} {
  set slow [dict get $means [lsearch -inline -glob [dict keys $means] slow*]]
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    if {[scampi::tree_top $net] ne $top} continue
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![scampi::is_flop [$iterm getInst]]} continue
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      if {![dict exists $latencies $pin]} continue
      set corners [dict get $latencies $pin]
      set corner [lsearch -inline -glob [dict keys $corners] slow*]
      set sum [expr {$sum + [dict get $corners $corner] - $slow}]
      incr count
    }
    if {$count == 0} continue
    lappend leaves [list $net [$driver getInst] [expr {$sum / $count * 1e9}]]
  }
  return $leaves
}
proc final_port_window {when} {
  set over 0
  foreach clock {core_clk rd_clk spi_clk} {
    set pins [scampi::clock_port_registers $clock]
    lassign [final_port_offsets $clock $pins] offsets
    set worst 0.0
    set worst_pin ""
    dict for {pin offset} $offsets {
      if {abs($offset) > abs($worst)} { set worst $offset; set worst_pin [get_full_name $pin] }
      if {abs($offset) > $::port_window} { incr over }
    }
    puts [format "eco_final: %s, %s: %d port registers, farthest %+.3f ns from the mean (%s)" \
      $when $clock [llength $pins] $worst $worst_pin]
  }
  return $over
}
final_port_window "before"
foreach clock {core_clk rd_clk spi_clk} {
  set pins [scampi::clock_port_registers $clock]
  lassign [final_port_offsets $clock $pins] offsets latencies means
  dict for {pin offset} $offsets {
    if {abs($offset) <= $port_window} continue
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    set top [scampi::tree_top $old]
    lassign [[$iterm getInst] getLocation] x y
    set best "NULL"
    set best_distance 0
    set best_offset 0.0
    foreach entry [final_leaf_offsets $top $latencies $means] {
      lassign $entry net buffer leaf_offset
      if {$net eq $old || [scampi::sink_count $net] >= 8 || abs($leaf_offset) > $port_leaf_window} continue
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance > $port_reach} continue
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_offset $leaf_offset
      }
    }
    if {$best eq "NULL" && $offset < 0} {
      lassign [$iterm getAvgXY] found px py
      insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] -location [list [scampi::um $px] [scampi::um $py]] \
        -buffer_name eco_port_delay -net_name eco_port_delayed
      puts [format "eco_final: port register %s at %+.3f ns has no leaf within reach, given a %s of its own" \
        [get_full_name $pin] $offset $port_delay_cell]
      continue
    }
    if {$best eq "NULL"} {
      puts [format "eco_final: port register %s at %+.3f ns has no leaf within reach, left" [get_full_name $pin] $offset]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set rewired [$old getName] $old
    dict set rewired [$best getName] $best
    puts [format "eco_final: port register %s at %+.3f ns moved from %s to %s (%.0f um, registers at %+.3f ns)" \
      [get_full_name $pin] $offset [$old getName] [$best getName] [scampi::um $best_distance] $best_offset]
  }
}
# The estimator's per-corner data exist only after a whole-chip estimate:
# estimating single nets before one stops the session (signal 11 in
# computeAverageCutResistance).
estimate_parasitics -placement
final_restore_parasitics
if {[final_port_window "after the move"] > 0} { error "eco_final: port registers still outside the window" }

# Give each register whose clock pin is over 140 ps at the slow corner a
# buffer of its own beside it. Sign-off's limit is 150 ps at the typical
# corner, and on run G's chip the slow corner's clock pin slews were 1.22 to
# 1.62 times the typical ones, so this takes in every pin that sign-off
# finds over its limit, and some below it.
set count 0
foreach pin [final_clock_pins 0.140] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [list [scampi::um $x] [scampi::um $y]] \
    -buffer_name eco_clock -net_name eco_clocked
  incr count
}
puts "eco_final: $count register clock pins given a buffer of their own"

# Split each long data net over its limits: the loads that miss are grouped
# within 400 um, and each group gets a buffer halfway between the driver and
# the group, off the macros, so that no buffer drives the whole route.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
set missing [dict create]
foreach corner $corners {
  foreach check {-max_slew -max_capacitance} {
    foreach entry [final_violators $check $corner] {
      lassign $entry pin iterm
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $clock_nets [$net getName]] || ![$iterm isInputSignal]} continue
      dict set missing [$net getName] [get_full_name $pin] $entry
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macro_boxes [$inst getBBox] }
}
proc final_off_macros {x y dx dy boxes} {
  for {set step 0} {$step < 100} {incr step} {
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1; break }
    }
    if {!$inside} break
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list $x $y]
}
set split 0
dict for {name loads} $missing {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
  lassign [$driver getAvgXY] found driver_x driver_y

  # group the loads that miss
  set groups {}
  dict for {key entry} $loads {
    lassign $entry pin iterm
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) + abs($y - $gy) < [scampi::dbu 400]} {
        lappend members $pin
        set count [llength $members]
        lset groups $index [list [expr {($gx * ($count - 1) + $x) / $count}] [expr {($gy * ($count - 1) + $y) / $count}] $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $pin]] }
  }

  # one buffer for each group, halfway to it and off the macros
  foreach group $groups {
    lassign $group gx gy members
    set x [expr {($driver_x + $gx) / 2}]
    set y [expr {($driver_y + $gy) / 2}]
    set length [expr {max(1.0, abs($driver_x - $gx) + abs($driver_y - $gy))}]
    set dx [expr {int(($driver_x - $gx) / $length * [scampi::dbu 20])}]
    set dy [expr {int(($driver_y - $gy) / $length * [scampi::dbu 20])}]
    lassign [final_off_macros $x $y $dx $dy $macro_boxes] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $members -location [list [scampi::um $x] [scampi::um $y]] \
      -buffer_name eco_split -net_name eco_branch
    incr split
  }
  puts "eco_final: net $name split into [llength $groups] branches for [dict size $loads] loads over their limits"
}
puts "eco_final: $split branch buffers on [dict size $missing] nets"

# A pad's core-side output over the slew or capacitance limit gets a strong
# buffer beside it, which takes over the whole net, antenna diodes
# included. The checks above leave pad pins out. On run J4's chip the
# scan_en pad's input cell drove three fanout buffers, one of them 1.3 mm
# away, and the 12 diodes that the router had put on that wire, and its
# p2c pin read a slew of 1.305 ns at the slow corner against 1.2 ns.
proc final_pad_outputs {check corner} {
  utl::redirectStringBegin
  report_check_types $check -violators -no_line_splits -scenes $corner
  set names {}
  foreach line [split [utl::redirectStringEnd] "\n"] {
    if {[regexp {^(\S+)/p2c\s.*VIOLATED} $line -> name]} { lappend names $name }
  }
  return $names
}
set pad_outputs [dict create]
foreach corner $corners {
  foreach check {-max_slew -max_capacitance} {
    foreach name [final_pad_outputs $check $corner] { dict set pad_outputs $name $corner }
  }
}
dict for {name corner} $pad_outputs {
  set pad [$block findInst $name]
  set driver [$pad findITerm p2c]
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm getInst] eq $pad} continue
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set box [$driver getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [scampi::um [$box xMin]] [scampi::um [$box yMin]]] \
    -buffer_name eco_pad -net_name eco_padded
  puts "eco_final: $name/p2c over its limit at the $corner corner, a buffer beside it for its [llength $loads] loads"
}

# Drivers within a tenth of their capacitance limit get the next stronger
# cell of their kind. The split above takes loads over the slew limit, which
# are input pins, and a miss at a driver's output is left to this step. On
# run J4's chip two sg13g2_buf_1 fanout buffers drove 0.31 and 0.32 pF
# against their limit of 0.30 pF at the slow corner; once the final ECO had
# mended those, sign-off found place27798 at 0.308 pF, which this session
# had read at 0.29 pF on the estimate of a changed net. Each cell's limit is
# read from the slow corner's Liberty, and a limit for the whole design
# below the smallest of them lists every pin near its own limit.
proc final_cap_limits {} {
  set limits [dict create]
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *stdcell* [file tail $file]]} continue
    set handle [open $file]
    set default ""
    set cell ""
    while {[gets $handle line] >= 0} {
      if {[regexp {default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} { set default $value; continue }
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        if {$default eq ""} { error "eco_final: no default_max_capacitance ahead of cell $cell in $file" }
        dict set limits $cell $default
        set seen 0
        continue
      }
      if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        if {!$seen || $value < [dict get $limits $cell]} { dict set limits $cell $value }
        set seen 1
      }
    }
    close $handle
  }
  if {[dict size $limits] == 0} { error "eco_final: no standard cell Liberty among SLOW_LIB_FILES" }
  return $limits
}
proc final_near_capacitance {corner ratio limits} {
  set floor [expr {$ratio * [tcl::mathfunc::min {*}[dict values $limits]]}]
  set_max_capacitance $floor [current_design]
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators -no_line_splits -scenes $corner
  set text [utl::redirectStringEnd]
  set_max_capacitance 1000 [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name cap]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} continue
    if {$cap > $ratio * [dict get $limits $master]} { lappend found [list $inst $cap [dict get $limits $master]] }
  }
  return $found
}
proc final_stronger_cell {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> stem size]} { return "" }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    if {[llength [get_lib_cells -quiet */${stem}_$larger]] > 0} { return ${stem}_$larger }
  }
  return ""
}
set cap_limits [final_cap_limits]
proc final_resize_near_cap {when} {
  set resized [dict create]
  foreach corner $::corners {
    foreach entry [final_near_capacitance $corner 0.9 $::cap_limits] {
      lassign $entry inst cap limit
      if {[dict exists $resized [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      set stronger [final_stronger_cell $master]
      if {[$inst isDoNotTouch] || $stronger eq ""} {
        puts "eco_final: [$inst getName] ($master) left at $cap pF against $limit pF at the $corner corner"
        continue
      }
      replace_cell [get_cells [$inst getName]] $stronger
      dict set resized [$inst getName] $stronger
      puts "eco_final: [$inst getName] from $master to $stronger, $cap pF against $limit pF at the $corner corner"
    }
  }
  puts "eco_final: $when, [dict size $resized] drivers within a tenth of their capacitance limit resized"
  return [dict size $resized]
}
final_resize_near_cap "before repair"

# Sort outputs under the hold margin get another delay cell ahead of their
# pad. The hold repair cannot add delay on these paths: every load between a
# sort register and its pad is one of the two delay cells of
# flow/sort_delay.tcl, held as they are, or the pad itself. On run J4's chip
# it left sort_left at -0.029 ns at the fast corner in every round
# (RSZ-0064), with two more outputs below zero. A cell is added only while
# the output's setup slack at every corner stays over a nanosecond, which a
# delay cell's 0.6 ns or so at the slow corner cannot use up, and an output
# gets two at most.
set sort_outputs {sort_valid sort_left sort_right sort_tag[0] sort_tag[1] sort_tag[2] sort_tag[3]
                  sort_tag[4] sort_tag[5] sort_tag[6] sort_tag[7]}
proc final_port_slack {port side} {
  set worst ""
  foreach corner $::corners {
    set path [find_timing_paths -to [get_ports $port] -path_delay $side -scene $corner]
    if {[llength $path] == 0} { error "eco_final: no $side path to $port at the $corner corner" }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { error "eco_final: $port has slack $slack ($side, $corner)" }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc final_sort_hold {margin} {
  set added 0
  foreach port $::sort_outputs {
    set hold [final_port_slack $port min]
    set setup [final_port_slack $port max]
    set stem [string map {[ _ ] ""} $port]
    set held [llength [get_cells -quiet sort_hold_${stem}*]]
    puts [format "eco_final: sort output %s: hold %.3f ns, setup %.3f ns, %d added delay cells" $port $hold $setup $held]
    if {$hold >= $margin} continue
    if {$held >= 2 || $setup < 1.0} {
      puts "eco_final: sort output $port left under the hold margin"
      continue
    }
    set pad [scampi::pad_of_port [ord::get_db_block] $port]
    set box [[$pad findITerm c2p] getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [$pad getName]/c2p]] \
      -buffer_name sort_hold_${stem}_$held -net_name sort_held_${stem}_$held \
      -location [list [scampi::um [$box xMin]] [scampi::um [$box yMin]]]
    set_dont_touch [get_cells sort_hold_${stem}_${held}*]
    incr added
  }
  return $added
}

# Repair hold at the three corners, then setup, without buffer removal,
# which stops the incremental global route on a routed database (GRT-0703).
# With a margin of 0.03 ns the repair read +0.033 ns on its estimates, and
# sign-off found the same endpoint at -0.009 ns once the chip was routed.
# Each round ends on the extraction again, and the next one repairs what the
# estimates had hidden, until a round changes no cell.
for {set round 1} {$round <= 3} {incr round} {
  set cells [final_record]
  repair_timing -hold -hold_margin 0.08 -verbose
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -verbose
  final_restore_parasitics
  if {[final_sort_hold 0.08] > 0} {
    final_restore_parasitics
    final_sort_hold 0.08
  }
  final_report "after repair round $round"
  if {[final_record] eq $cells} break
}

# Endpoints that the repair leaves under the margin on sign-off's
# parasitics get a delay cell at their pin. The repair drops the extracted
# parasitics of each net that it tries a move on, reads such a net on its
# estimate, which on short nets is slower than the extraction, and so takes
# the endpoint as mended: on run J4's chip it changed no cell in its second
# round and read +0.080 ns at edge unit E3's select_y1[3] register, which
# sign-off's parasitics put at +0.015 ns at the fast corner. A cell goes in
# only where setup keeps over 1.0 ns at every corner; on run J4's chip the
# 17 endpoints patched kept 5.5 ns or more. The patch works to 0.12 ns, over
# the repair's 0.08 ns: patched to 0.080 ns on this session's view, run J4's
# chip read +0.044 ns at a counter macro's A_DIN[23] in sign-off, on a path
# whose nets this session kept on their earlier extraction; the difference
# is not yet traced.
proc final_worst_slack {pin side} {
  set worst ""
  foreach corner $::corners {
    set path [find_timing_paths -to $pin -path_delay $side -scenes $corner]
    if {[llength $path] == 0} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { error "eco_final: [get_full_name $pin] has slack $slack ($side, $corner)" }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc final_hold_patch {margin} {
  set pins [dict create]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} continue
      dict set pins [get_full_name $pin] $pin
    }
  }
  set added 0
  dict for {name pin} $pins {
    set hold [final_worst_slack $pin min]
    set setup [final_worst_slack $pin max]
    if {$hold eq "" || $hold >= $margin} continue
    if {$setup eq "" || $setup < 1.0} {
      puts [format "eco_final: hold %.3f ns at %s left, setup %s ns" $hold $name $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -location [list [scampi::um $x] [scampi::um $y]] \
      -buffer_name eco_hold -net_name eco_held
    puts [format "eco_final: hold %.3f ns at %s, setup %.3f ns: a delay cell at the pin" $hold $name $setup]
    incr added
  }
  puts "eco_final: $added delay cells at endpoints under the hold margin"
  return $added
}
for {set round 1} {$round <= 2} {incr round} {
  if {[final_hold_patch 0.12] == 0} break
  final_restore_parasitics
  final_report "after hold patch $round"
}

# The delay cells load the nets that they join, so the capacitance step
# runs again on the patched nets.
if {[final_resize_near_cap "after the hold patch"] > 0} {
  final_restore_parasitics
  final_report "after resizing"
}

# Put only new and resized cells in place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Keep Metal4 signal wires out of the pin side of the counter and
# coefficient macros, and route again every net that the timing ECO's
# routing left with a marker. These macros' Metal4 supply stripes run to the
# pin edge 11 um apart, and on run L1 the router dropped Metal4 wires between
# them within 5 um of the edge, shorting to VDD and VSS at the top of the
# counter macros of bank 2 (21 markers after the timing ECO). The band ends
# 10 um inside the macro, so nets still cross the macros on Metal4 beyond it.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set band [scampi::dbu 10.0]
set macros [scampi::macros $block]
set banded 0
foreach macro [concat [dict get $macros coef] [dict get $macros count_a] [dict get $macros count_b]] {
  set box [$macro getBBox]
  lassign [[$macro findITerm {A_DIN[0]}] getAvgXY] found x y
  if {!$found} { error "eco_final: no A_DIN\[0\] pin on [$macro getName]" }
  if {$y > ([$box yMin] + [$box yMax]) / 2} {
    odb::dbObstruction_create $block $metal4 [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]
  }
  incr banded
}
puts "eco_final: Metal4 blocked along the pin side of $banded macros"

set marker_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file readable $marker_report]} { error "eco_final: no router report $marker_report from the timing ECO" }
set handle [open $marker_report]
set marker_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  dict set marker_nets $name $net
}
close $handle
puts "eco_final: [dict size $marker_nets] nets with markers after the timing ECO"

# Route again the nets of every new, resized or moved cell.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# and the clock nets that a port register left or joined, and those with markers
dict for {name net} $rewired { dict set touched $name $net }
dict for {name net} $marker_nets { dict set touched $name $net }
puts "eco_final: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

proc final_route {} {
  set report $::env(REPORTS_DIR)/5_6_eco_final_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set handle [open $report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "eco_final: $markers router markers"
}
final_route

# Repair antennas on the rerouted nets with diodes alone, every other cell
# held, in up to three rounds.
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
  repair_antennas -ratio_margin 30 -diode_only
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  final_route
  set antenna_nets [check_antennas]
  puts "eco_final: antenna round $round: $antenna_nets nets over the antenna rule"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_final_antennas.log

# Fill, and join every cell to the supplies, held ones included.
filler_placement $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
check_placement

final_report "after, on the parasitics from before and estimates for new nets"
final_port_window "after"
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_final.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_final.sdc
puts "eco_final: done"
