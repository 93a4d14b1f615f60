# Event port delay

# The event capture registers sit at the leaves of the core tree, later than
# the 1.5 ns minimum input delay allows for hold, so each event input gets a
# fixed chain of delay cells behind its pad, the same on every input. Cells
# are added one stage at a time until hold is met at both corners, while
# setup keeps a margin of at least one more stage.
set event_delay_cell sg13g2_dlygate4sd3_1
set event_hold_margin 0.1
set event_setup_margin 1.0
set block [ord::get_db_block]

proc scampi::event_slack {ports type corner} {
  set worst 1e9
  foreach path [find_timing_paths -from $ports -path_delay $type -corner $corner -group_path_count 100 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set event_ports [get_ports {ev_data[*] ev_valid ev_first}]
set stages 0
while {$stages < 8} {
  estimate_parasitics -placement
  set hold [expr {min([scampi::event_slack $event_ports min slow], [scampi::event_slack $event_ports min fast])}]
  set setup [scampi::event_slack $event_ports max slow]
  puts [format "event_delay: %d stages, hold %.3f ns, setup %.3f ns" $stages $hold $setup]
  if {$hold >= $event_hold_margin || $setup < $event_setup_margin} break

  # one more delay cell after each event pad, beside the pad's core pin
  foreach port [lmap object $event_ports {get_full_name $object}] {
    set pad [scampi::pad_of_port $block $port]
    set net [scampi::core_net_of_pad $pad]
    set pin [$pad findITerm p2c]
    set box [$pin getBBox]
    set stem [string map {[ _ ] ""} $port]
    insert_buffer -buffer_cell $event_delay_cell -net [$net getName] \
      -buffer_name "event_delay_${stem}_$stages" -net_name "event_delayed_${stem}_$stages" \
      -location [list [scampi::um [$box xMin]] [scampi::um [$box yMin]]]
  }
  incr stages
}
puts "event_delay: $stages delay cells on each of [llength $event_ports] event inputs"
