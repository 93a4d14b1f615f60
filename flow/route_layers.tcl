# Global routing layers

# Keep a share of Metal2 and Metal3 free for pin access, since crowding them
# slows detailed routing most. The layers above lose only the share that the
# power grid already takes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# No signal on Metal4 over the edge macros. Their Metal4 supply pins stand
# 2.8 um apart under the Metal5 macro grid, and on the first routed chip the
# router put wires and Metal4 to Metal5 vias between them over the pin side
# of E2 and E3: 1,200 shorts and spacing markers with VDD and VSS on Metal4,
# Metal5 and Via4. The counter and coefficient macros keep Metal4, which
# showed no marker there: blocked over every SRAM, nets that cross a counter
# macro went round it, up to 2.2 mm for 0.46 mm, and setup at global routing
# fell to -2.9 ns.
source $::env(FLOW_SCRIPTS)/util.tcl
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set blocked 0
foreach macro [dict get [scampi::macros $block] edge] {
  set box [$macro getBBox]
  odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr blocked
}
puts "route_layers: Metal4 blocked over $blocked edge macros"
