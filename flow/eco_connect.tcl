# Supply connection of the ECO's held cells
#
# The ECO holds the sort delay cells with set_dont_touch, and global_connect
# leaves a held cell's pins alone, so before the fix in flow/sort_delay.tcl the finish left
# their 44 supply pins on no net (sign-off's grid check on run F's chip). This
# step releases every held cell, joins all cells to the supplies, holds the
# same cells again and writes the database back. On a database from the fixed
# ECO it changes nothing, and it says how many pins it joined.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]

proc open_supply_pins {block} {
  set open 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  return $open
}

# supply pins of standard cells on no net
set before [open_supply_pins $block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
set after [open_supply_pins $block]
puts "eco_connect: $before supply pins on no net before, $after after, [llength $held] held cells released and held again"
if {$after != 0} { error "eco_connect: $after supply pins still on no net" }
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco_connect: done"
