# SRAM clock lead

# The macros' data and mask pins need up to 1.07 ns of hold at the slow
# corner, and the registers that drive them give about 0.4 ns of
# clock-to-output, so each macro's clock is taken from an earlier branch of
# the tree until it leads those registers by the rest plus OCV, 0.8 ns on
# the extracted chip, with 0.2 ns more here for the estimates. The lead
# scales with the tree, to about 0.35 ns at the fast corner.
set sram_lead_ns 1.0
set sram_reach [scampi::dbu 400.0]
set sram_tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set sram_taps 0
set block [ord::get_db_block]

# clock arrival of a pin at the slow corner
proc scampi::clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# clock pins of the registers whose outputs reach a macro's inputs through
# buffers alone, the enables included, as the clock report counts them. On
# run G3 the step judged the data, mask and address pins alone, and edge
# macro E1 led those registers by 1.071 ns while the clock report found
# 0.369 ns over every register that drives it.
proc scampi::macro_drivers {macro} {
  set drivers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^A_(BIST_)?(DIN|BM|ADDR|WEN|REN|MEN)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[scampi::is_flop $inst]} {
        lappend drivers "[$inst getName]/CLK"
        break
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $drivers]
}

proc scampi::lead_of {macro drivers} {
  set sum 0.0
  foreach pin $drivers { set sum [expr {$sum + [scampi::clock_arrival $pin]}] }
  return [expr {$sum / [llength $drivers] - [scampi::clock_arrival "[$macro getName]/A_CLK"]}]
}

# Take one macro at a time, so that each is timed with the ones before it
# already moved.
dict for {role entries} [scampi::macros $block] {
  foreach macro $entries {
    set name [$macro getName]
    set drivers [scampi::macro_drivers $macro]
    if {[llength $drivers] == 0} { error "sram_clock_lead: no registers found at the inputs of $name" }

    # A counter macro has a clock gate of its own. Place it at the macro's
    # clock pin and move the gate up the tree, so that the set's registers
    # stay on their own gate's balanced subtree.
    set gate [scampi::gate_above [[$macro findITerm A_CLK] getNet]]
    if {$gate ne "NULL"} {
      if {![string match *u_macro_gate* [$gate getName]]} {
        error "sram_clock_lead: $name is clocked by [$gate getName], not by a gate of its own"
      }
      set box [[$macro findITerm A_CLK] getBBox]
      $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
      $gate setPlacementStatus PLACED
      set moving [list [$gate findITerm CLK]]
    } else {
      set moving [list [$macro findITerm A_CLK] [$macro findITerm A_BIST_CLK]]
    }
    estimate_parasitics -placement
    set lead [scampi::lead_of $macro $drivers]
    set steps 0

    # Hang the macro's clock on an earlier branch through tap repeaters, and
    # again from there while it still falls short. Moving the clock pins
    # straight onto the upper branches put up to a millimetre of wire on
    # them and made the whole tree 0.7 ns later (run J).
    set reason "lead reached"
    set pin [get_pins "[[[lindex $moving 0] getInst] getName]/[[[lindex $moving 0] getMTerm] getName]"]
    while {$lead < $sram_lead_ns && $steps < 3} {
      set wanted [expr {[get_property $pin arrival_max_rise] - ($sram_lead_ns - $lead)}]
      set reason [scampi::hang_earlier $block $moving $wanted $sram_reach $sram_tap_master 0.15 sram_taps sram_tap]
      if {$reason ni {moved "moved short"}} break
      estimate_parasitics -placement
      set lead [scampi::lead_of $macro $drivers]
      incr steps
      set reason [expr {$lead < $sram_lead_ns ? "short" : "lead reached"}]
    }
    puts [format "sram_clock_lead: %s %d taps, lead %.3f ns over %d registers (%s)" \
      $name $steps $lead [llength $drivers] $reason]
  }
}
detailed_placement
