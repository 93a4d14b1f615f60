# SRAM placement

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
lassign [scampi::core_box $block] core_x0 core_y0 core_x1 core_y1
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set plan [scampi::plan [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [scampi::macro_sizes $block] $halo]
set macros [scampi::macros $block]

puts "macro_place: engine channels [format %.1f [dict get $plan engine_channel]] um, spine [format %.1f [dict get $plan spine_height]] um"
if {[dict get $plan engine_channel] < 2 * $halo + 40} {
  puts "macro_place: warning, engine channels leave under 40 um of rows between the halos"
}

# place each macro on the manufacturing grid and fix it
set step [expr {double([[ord::get_db_tech] getManufacturingGrid]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach role {coef edge count_a count_b} {
  set spots [dict get $plan $role]
  if {$role eq "coef"} { set spots [list $spots] }
  foreach inst [dict get $macros $role] spot $spots {
    lassign $spot x y orient
    set x [expr {$core_x0 + $x}]
    set y [expr {$core_y0 + $y}]
    set x [expr {round($x / $step) * $step}]
    set y [expr {round($y / $step) * $step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "macro_place: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orient"
  }
}
