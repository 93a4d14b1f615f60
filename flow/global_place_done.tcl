# After global placement

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Lift the channel blockages, which only steer global placement. The detailed
# placer takes them as hard and would then move every cell out of the
# channels. Their count stays on the block for the floorplan check.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
odb::dbIntProperty_create $block channel_blockages $lifted
puts "global_place_done: $lifted channel blockages lifted"
