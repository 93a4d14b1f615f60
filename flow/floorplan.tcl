# Die and core size

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]

# sum cell and macro area, and what the scan swap will add
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
set twins [scampi::scan_twins]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[scampi::um [$master getWidth]] * [scampi::um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type]} {
    set name [$master getName]
    # the buffers that ABC left are removed right after this hook
    if {$::env(REMOVE_ABC_BUFFERS) && [regexp {^sg13g2_buf_} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $twins $name]} {
      set twin [$db findMaster [dict get $twins $name]]
      set twin_area [expr {[scampi::um [$twin getWidth]] * [scampi::um [$twin getHeight]]}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
      incr flops
    }
  }
}

# ties are split to one a load at the floorplan
set tie_master [$db findMaster sg13g2_tiehi]
set tie_area [expr {[scampi::um [$tie_master getWidth]] * [scampi::um [$tie_master getHeight]]}]
set tie_loads 0
foreach net [$block getNets] {
  set ties 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} { incr ties } else { incr loads }
  }
  if {$ties} { incr tie_loads [expr {$loads - $ties}] }
}
set tie_extra [expr {$tie_loads * $tie_area}]
set cell_area [expr {$cell_area + $tie_extra}]

# size a square core for the target utilization, on the site grid
# The tree, the repairs and the ECO add cells after this point: the routed
# chip had CORE_CELL_GROWTH times the cell area that is known here, and the
# core is sized for that, so that the target holds on the final chip.
set target [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set growth $::env(CORE_CELL_GROWTH)
set filled [expr {$growth * ($cell_area + $scan_area) + $macro_area}]
set side [expr {sqrt($filled / $target)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}

# pad ring outside the core: seal ring, bond pads, pad cells and the core ring
set margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(IO_RING_CLEARANCE)}]

# The core's rows and sites lie on the site grid from the die's origin, so the
# core starts at the first grid point past the ring margin. Each side takes
# the count of sites or rows nearest the target side, but no side may reach
# past the longest one whose square die keeps within the specification's die
# area goal, and a side cut to that length cuts the other with it, so that
# the core stays square to within a site. All of it is counted in database
# units, so that the flow's floorplan keeps the core as given.
set dbu [$block getDbUnitsPerMicron]
set pitch_w [$site getWidth]
set pitch_h [$site getHeight]
set margin_dbu [expr {round($margin * $dbu)}]
set die_max [expr {int(floor(sqrt($::env(FLOORPLAN_DIE_AREA_MAX)) * $dbu))}]
set x0 [expr {(($margin_dbu + $pitch_w - 1) / $pitch_w) * $pitch_w}]
set y0 [expr {(($margin_dbu + $pitch_h - 1) / $pitch_h) * $pitch_h}]
set sites_max [expr {($die_max - $margin_dbu - $x0) / $pitch_w}]
set rows_max [expr {($die_max - $margin_dbu - $y0) / $pitch_h}]
set fit [expr {min($side * $dbu, $sites_max * $pitch_w, $rows_max * $pitch_h)}]
set sites [expr {min(round($fit / $pitch_w), $sites_max)}]
set rows [expr {min(round($fit / $pitch_h), $rows_max)}]
set x1 [expr {$x0 + $sites * $pitch_w}]
set y1 [expr {$y0 + $rows * $pitch_h}]
set die_dbu [expr {max($x1, $y1) + $margin_dbu}]
set core_w [expr {($x1 - $x0) / double($dbu)}]
set core_h [expr {($y1 - $y0) / double($dbu)}]
set die [expr {$die_dbu / double($dbu)}]
set side_max [expr {$die_max / double($dbu) - 2 * $margin}]

puts "floorplan: standard cells        [format %10.0f [expr {$cell_area - $tie_extra}]] um2"
puts "floorplan: $tie_loads tied pins     [format %10.0f $tie_extra] um2"
puts "floorplan: scan swap of $flops flops [format %10.0f $scan_area] um2"
puts "floorplan: SRAM macros           [format %10.0f $macro_area] um2"
puts "floorplan: cells grown by $growth and macros [format %10.0f $filled] um2"
puts "floorplan: core at [format %.0f $::env(CORE_TARGET_UTILIZATION)]%          [format %10.0f [expr {$filled / $target}]] um2, side [format %.1f $side] um"
puts "floorplan: core on the site grid [format %.2f $core_w] x [format %.2f $core_h] um, $sites sites by $rows rows (the die area goal allows [format %.2f $side_max] um a side)"
puts "floorplan: ring margin           $::env(IO_SEALRING_OFFSET) seal + $::env(IO_BONDPAD_SIZE) bond pad + $::env(IO_LENGTH) pad + $::env(IO_RING_CLEARANCE) core ring = $margin um"
puts "floorplan: die                   [format %.2f $die] x [format %.2f $die] um"

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
