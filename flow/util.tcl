# Shared queries for the flow hooks and checks

namespace eval scampi {
  variable domains
}

# pad cell on a top-level port
proc scampi::pad_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return "NULL" }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match PAD* [$master getType]]} { return [$iterm getInst] }
  }
  return "NULL"
}

# core-side net of a signal pad
proc scampi::core_net_of_pad {inst} {
  foreach pin {p2c c2p} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# the four sides with their ports in the plan's order, clocks first
proc scampi::side_ports {} {
  set bus {{name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
  }}
  return [dict create \
    west [concat ev_clk [apply $bus ev_data 16] ev_valid ev_first] \
    north [concat sort_clk sort_valid sort_left sort_right [apply $bus sort_tag 8]] \
    east [concat rd_clk rd_ready rd_valid rd_last [apply $bus rd_data 16]] \
    south [concat spi_sclk spi_cs_n spi_mosi spi_miso rst_n test_mode scan_en \
      [apply $bus scan_in 4] [apply $bus scan_out 4]]]
}

# core supply pairs and I/O supply pairs by side
proc scampi::side_supplies {} {
  return [dict create west 1 north 2 east 1 south 2]
}

# SRAM instances by role, found by master and hierarchical name
proc scampi::macros {block} {
  set found [dict create coef {} edge {} count_a {} count_b {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} continue
    set name [$inst getName]
    if {[regexp {u_unmix[./]u_coef_ram[./]} $name]} {
      dict lappend found coef $inst
    } elseif {[regexp {u_edge([0-3])[./]u_edge_ram[./]} $name -> unit]} {
      dict lappend found edge [list $unit $inst]
    } elseif {[regexp {u_hist_bank([0-3])[./]u_count_([ab])[./]} $name -> bank set]} {
      dict lappend found count_$set [list $bank $inst]
    } else {
      error "SRAM instance $name ($master) has no place in the floorplan"
    }
  }
  foreach role {edge count_a count_b} {
    set ordered {}
    foreach pair [lsort -index 0 -integer [dict get $found $role]] { lappend ordered [lindex $pair 1] }
    dict set found $role $ordered
  }
  if {[llength [dict get $found coef]] != 1 || [llength [dict get $found edge]] != 4 ||
      [llength [dict get $found count_a]] != 4 || [llength [dict get $found count_b]] != 4} {
    error "expected 1 coefficient, 4 edge and 8 counter SRAMs, found [dict map {role list} $found {llength $list}]"
  }
  return $found
}

# flip-flop masters and their scan twins
proc scampi::scan_twins {} {
  return [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
}

# clock root and edge of a clock pin: the pad port it comes from, traced back
# through buffers, inverters and clock gates, remembered for each net
proc scampi::clock_domain {iterm} {
  return [scampi::net_domain [$iterm getNet]]
}

proc scampi::net_domain {net} {
  variable domains
  if {$net eq "NULL"} { return [list none 0] }
  if {[info exists domains($net)]} { return $domains($net) }
  set driver [$net getFirstOutput]
  set found [list none 0]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] { set found [list [$bterm getName] 0] }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match PAD* [$master getType]]} {
      foreach bterm [[[$inst findITerm pad] getNet] getBTerms] { set found [list [$bterm getName] 0] }
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $cell]} {
      set found [scampi::net_domain [[$inst findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $cell]} {
      lassign [scampi::net_domain [[$inst findITerm A] getNet]] root inverted
      set found [list $root [expr {!$inverted}]]
    } elseif {[regexp {^sg13g2_s?lgcp} $cell]} {
      set found [scampi::net_domain [[$inst findITerm CLK] getNet]]
    } else {
      set found [list [$inst getName] 0]
    }
  }
  set domains($net) $found
  return $found
}

# clock gate whose subtree holds a net, found through the tree's buffers
proc scampi::gate_above {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {$cell eq "sg13g2_slgcp_1"} { return $inst }
    if {![regexp {^sg13g2_buf} $cell]} { return "NULL" }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# gate or pad at the top of a clock net, through the tree's buffers
proc scampi::tree_top {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Remove the buffers above a net that drive nothing.
proc scampi::remove_unloaded {net} {
  while {[scampi::sink_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} break
    set next [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
}

# Hang a node's clock inputs, all on one net, on a branch of the same tree
# (below the same gate, or below the pad) whose driver leaves early enough
# for the node and which has room under the fanout limit. The node is joined to that branch through
# a tap buffer beside the branch's driver, and through one more buffer for
# each further reach of wire, so that the branches above keep their load.
# The taps' delay is taken as 0.15 ns each and 0.2 ns/mm of wire, as the
# taps of run J2 gave. The buffers left without a load are removed.
# Where no branch is early enough, the earliest one is taken, as long as it
# gains more than 0.1 ns.
proc scampi::hang_earlier {block iterms wanted reach master tap_delay index_name {prefix tree_tap}} {
  upvar 1 $index_name index
  set iterm [lindex $iterms 0]
  set now [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  set earliest 1e9
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set top [scampi::tree_top $net]
  set own {}
  foreach iterm $iterms {
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL"} { lappend own [$output getNet] }
  }
  set found 0
  set best_arrival -1e9
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || $candidate in $own} continue
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$buffer getMaster] getName]]} continue
    if {$candidate eq $net} continue
    if {[scampi::sink_count $candidate] + [llength $iterms] > 8} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set count [expr {1 + int($distance / $reach)}]
    set arrival [get_property [get_pins "[$buffer getName]/X"] arrival_max_rise]
    set arrival [expr {$arrival + $count * $tap_delay + 0.2e-3 * [scampi::um $distance]}]
    if {$arrival > $wanted} {
      if {$found || $arrival >= $earliest || $arrival > $now - 0.1} continue
      if {[scampi::tree_top $candidate] ne $top} continue
      set earliest $arrival
      set fallback [list $candidate $count $bx $by]
      continue
    }
    # Of the branches early enough, take the nearest one that needs at most
    # 0.3 ns of delay after it, or else the latest. Taking the latest alone
    # led taps from one far branch to many gates along one path, and global
    # routing overflowed where they met (run J3).
    set near [expr {$arrival >= $wanted - 0.3}]
    if {$found && !(($near && !$best_near) || ($near && $best_near && $distance < $best_distance) ||
                    (!$near && !$best_near && $arrival > $best_arrival))} continue
    if {[scampi::tree_top $candidate] ne $top} continue
    set found 1
    set best_near $near
    set best_distance $distance
    set best_arrival $arrival
    set parent $candidate
    set taps $count
    set px $bx
    set py $by
  }
  set result "moved"
  if {!$found} {
    if {![info exists fallback]} { return "no branch early enough" }
    lassign $fallback parent taps px py
    set result "moved short"
  }

  # taps from the net's driver towards the node
  foreach iterm $iterms { $iterm disconnect }
  set feed $parent
  for {set tap 0} {$tap < $taps} {incr tap} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set tapped [odb::dbNet_create $block "${prefix}_net_$index"]
    incr index
    $tapped setSigType CLOCK
    set fraction [expr {double($tap) / $taps}]
    $buffer setLocation [expr {int($px + ($x - $px) * $fraction)}] [expr {int($py + ($y - $py) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $tapped
    set feed $tapped
  }
  foreach iterm $iterms { $iterm connect $feed }

  scampi::remove_unloaded $net
  return $result
}

# Put a buffer between a node's clock input and its net, beside the node.
proc scampi::delay_node {block iterm master index} {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master "tree_delay_$index"]
  set delayed [odb::dbNet_create $block "tree_delay_net_$index"]
  $delayed setSigType CLOCK
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $iterm connect $delayed
}

# input pins on a net
proc scampi::sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc scampi::is_flop {inst} {
  return [regexp {^sg13g2_s?dfrbpq?_[12]$} [[$inst getMaster] getName]]
}

# first stages of synchronizers: a flop whose only load is the data pin of
# one flop of its own clock, and whose data comes straight from another
# clock, a pad, a constant or nothing
proc scampi::synchronizer_pairs {block} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![scampi::is_flop $inst]} continue
    set q [$inst findITerm Q]
    set qnet [$q getNet]
    if {$qnet eq "NULL"} continue
    # chain pins and the chain's own cells are not function
    set loads {}
    foreach other [$qnet getITerms] {
      if {![$other isInputSignal]} continue
      if {[[$other getMTerm] getName] eq "SCD"} continue
      if {[string match scan_* [[$other getInst] getName]]} continue
      lappend loads $other
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![scampi::is_flop $next] || [[$load getMTerm] getName] ne "D"} continue
    set own [scampi::clock_domain [$inst findITerm CLK]]
    if {$own ne [scampi::clock_domain [$next findITerm CLK]]} continue
    set source [scampi::data_source [$inst findITerm D]]
    if {$source eq "local"} continue
    if {$source ne "constant" && $source ne "port" && $source eq $own} continue
    dict set pairs [$inst getName] [$next getName]
  }
  return $pairs
}

# what drives a data pin, seen through buffers: another flop's clock domain,
# a constant, a port, or local logic
proc scampi::data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return constant }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return port }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match PAD* [$master getType]]} { return port }
    if {[regexp {^sg13g2_tie} $cell]} { return constant }
    if {[scampi::is_flop $inst]} { return [scampi::clock_domain [$inst findITerm CLK]] }
    if {[regexp {^sg13g2_buf} $cell]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return local
  }
  return local
}

# Floorplan of the data flow inside a core of width by height (um, from the
# core's corner): macro corners and orientations, and the centres that each
# side's signal pads face
proc scampi::plan {width height sizes halo} {
  lassign [dict get $sizes coef] coef_w coef_h
  lassign [dict get $sizes edge] edge_w edge_h
  lassign [dict get $sizes count] count_w count_h

  # two counter columns, set B against the east edge with a routing margin
  set b_x [expr {$width - $halo - $count_w}]
  set a_x [expr {$b_x - $halo - $count_w}]

  # Edge macros in two rows of two, one along the north edge with its pins
  # down and one along the south edge with its pins up, so that each edge
  # macro faces the logic of its own edge unit with no macro row between
  # them. Facing rows with the units' logic beside them made every edge
  # unit's clock tree cross a row of edge macros, and global routing's wires
  # then arrived up to 2.5 ns later than the tree builder had estimated.
  set edge_channel 200.0
  set edge_top [expr {$height - $edge_h}]
  set edge_x1 [expr {$edge_w + $halo}]
  set edge_east [expr {$edge_x1 + $edge_w}]

  # Counter rows share the height between the edge channels. The spine
  # between the middle rows' backs is at least as tall as the coefficient
  # macro and its halos, and the macro stands on the west edge in the
  # spine's row, so that no line across the core meets more than two macros.
  # At the spine's west end, against the counter block, it left a 40 um
  # gap for the traffic into the spine, and global routing overflowed there.
  set block_top [expr {$edge_top - $edge_channel}]
  set free [expr {$block_top - 4 * $count_h}]
  set spine [expr {max(0.20 * $free, $coef_h + 2 * $halo)}]
  set south_band [expr {max(0.40 * ($free - $spine) / 0.80, $edge_h + $edge_channel)}]
  set engine_channel [expr {($free - $spine - $south_band) / 2.0}]
  set row0 $south_band
  set row1 [expr {$row0 + $count_h + $engine_channel}]
  set row2 [expr {$row1 + $count_h + $spine}]
  set row3 [expr {$row2 + $count_h + $engine_channel}]

  set place [dict create]
  set coef_x 0.0
  set coef_y [expr {$row1 + $count_h + ($spine - $coef_h) / 2.0}]
  dict set place coef [list $coef_x $coef_y R0]
  dict set place edge [list [list 0.0 $edge_top R0] [list $edge_x1 $edge_top R0] \
    [list 0.0 0.0 MX] [list $edge_x1 0.0 MX]]
  set a {}
  set b {}
  foreach y [list $row0 $row1 $row2 $row3] orient {MX R0 MX R0} {
    lappend a [list $a_x $y $orient]
    lappend b [list $b_x $y $orient]
  }
  dict set place count_a $a
  dict set place count_b $b

  # channels between facing pin edges, and the spine between backs
  dict set place channels [list \
    [list $a_x [expr {$row0 + $count_h}] $width $row1] \
    [list $a_x [expr {$row2 + $count_h}] $width $row3] \
    [list 0.0 $block_top $edge_east $edge_top] \
    [list 0.0 $edge_h $edge_east [expr {$edge_h + $edge_channel}]]]
  dict set place spine [list $a_x [expr {$row1 + $count_h}] $width $row2]
  dict set place engine_channel $engine_channel
  dict set place spine_height $spine

  # signal groups: event port along the west column, sort port over the
  # sort unit, readout at the spine, SPI and test over the south band
  dict set place pad_centre [dict create \
    west [expr {$height / 2.0}] \
    north [expr {($edge_east + $halo + $width) / 2.0}] \
    east [expr {$row1 + $count_h + $spine / 2.0}] \
    south [expr {($edge_east + $halo + $width) / 2.0}]]
  return $place
}

# macro sizes from the loaded masters
proc scampi::macro_sizes {block} {
  set sizes [dict create]
  dict for {role insts} [scampi::macros $block] {
    set master [[lindex $insts 0] getMaster]
    set key [string map {count_a count count_b count} $role]
    dict set sizes $key [list [scampi::um [$master getWidth]] [scampi::um [$master getHeight]]]
  }
  return $sizes
}

proc scampi::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc scampi::dbu {um} {
  return [expr {int(round($um * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
}

# core box in um
proc scampi::core_box {block} {
  set box [$block getCoreArea]
  return [list [scampi::um [$box xMin]] [scampi::um [$box yMin]] [scampi::um [$box xMax]] [scampi::um [$box yMax]]]
}

# remove and return the first entry of a list held in a dict
proc scampi::take {dict_name key} {
  upvar 1 $dict_name found
  set list [dict get $found $key]
  dict set found $key [lrange $list 1 end]
  return [lindex $list 0]
}

# Load a database at the given corners, read one mode's constraints and
# estimate parasitics from placement. Returns the warnings printed while
# reading the constraints.
proc scampi::load_mode {database sdc {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
  }
  read_db $database
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set warnings {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} { lappend warnings $line }
  }
  return $warnings
}

# take a supply pad for a side, preferring one whose name carries the side
proc scampi::take_for {dict_name kind side} {
  upvar 1 $dict_name found
  set list [dict get $found $kind]
  set index [lsearch -glob [lmap inst $list {$inst getName}] "*$side*"]
  if {$index < 0} { set index 0 }
  dict set found $kind [lreplace $list $index $index]
  return [lindex $list $index]
}
