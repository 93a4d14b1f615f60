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
set site_w [scampi::um [$site getWidth]]
set site_h [scampi::um [$site getHeight]]

# pad ring outside the core: seal ring, bond pads, pad cells and the core ring
set margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(IO_RING_CLEARANCE)}]

# Each side goes to the nearest site grid point, but never past the longest
# side whose square die keeps within the specification's die area goal.
set side_max [expr {sqrt($::env(FLOORPLAN_DIE_AREA_MAX)) - 2 * $margin}]
proc on_grid {side pitch limit} {
  set n [expr {round($side / $pitch)}]
  if {$n * $pitch > $limit} { set n [expr {int(floor($limit / $pitch))}] }
  return [expr {$n * $pitch}]
}
set core_w [on_grid $side $site_w $side_max]
set core_h [on_grid $side $site_h $side_max]
set die [expr {max($core_w, $core_h) + 2 * $margin}]

puts "floorplan: standard cells        [format %10.0f [expr {$cell_area - $tie_extra}]] um2"
puts "floorplan: $tie_loads tied pins     [format %10.0f $tie_extra] um2"
puts "floorplan: scan swap of $flops flops [format %10.0f $scan_area] um2"
puts "floorplan: SRAM macros           [format %10.0f $macro_area] um2"
puts "floorplan: cells grown by $growth and macros [format %10.0f $filled] um2"
puts "floorplan: core at [format %.0f $::env(CORE_TARGET_UTILIZATION)]%          [format %10.0f [expr {$filled / $target}]] um2, side [format %.1f $side] um"
puts "floorplan: core on the site grid [format %.2f $core_w] x [format %.2f $core_h] um (at most [format %.2f $side_max] um a side)"
puts "floorplan: ring margin           $::env(IO_SEALRING_OFFSET) seal + $::env(IO_BONDPAD_SIZE) bond pad + $::env(IO_LENGTH) pad + $::env(IO_RING_CLEARANCE) core ring = $margin um"
puts "floorplan: die                   [format %.2f $die] x [format %.2f $die] um"

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]"
