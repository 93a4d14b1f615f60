# Macro keep-outs and channels

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# cut the rows under every macro and its halo
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Hold the channels beside the macros to the placer's density, so that pin
# escapes and the grid keep their tracks there.
lassign [scampi::core_box $block] core_x0 core_y0 core_x1 core_y1
set plan [scampi::plan [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [scampi::macro_sizes $block] $halo_x]
set density [expr {100.0 * $::env(PLACE_DENSITY)}]
foreach box [concat [dict get $plan channels] [list [dict get $plan spine]]] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [scampi::dbu [expr {$core_x0 + $x0}]] [scampi::dbu [expr {$core_y0 + $y0}]] \
    [scampi::dbu [expr {$core_x0 + $x1}]] [scampi::dbu [expr {$core_y0 + $y1}]]]
  $blockage setMaxDensity $density
  puts "tapcell: channel blockage ([format %.0f $x0] [format %.0f $y0]) to ([format %.0f $x1] [format %.0f $y1]) at $density%"
}
