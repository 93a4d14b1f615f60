# Sort port delay

# The sort registers launch on the same tree that forwards sort_clk, and the
# clock reaches its pad first, so output hold fails by about 0.5 ns at both
# corners when each corner is timed alone (report_clocks after the tree).
# Two delay cells behind each sort register give about 1 ns at the fast
# corner, where one cell gives barely more than the miss. The count is fixed
# here because a session with both corners loaded mixes the forwarded
# clock's latency and cannot judge it.
set sort_delay_cell sg13g2_dlygate4sd3_1
set sort_delay_stages 2
set block [ord::get_db_block]

foreach port {sort_valid sort_left sort_right sort_tag[0] sort_tag[1] sort_tag[2] sort_tag[3]
              sort_tag[4] sort_tag[5] sort_tag[6] sort_tag[7]} {
  set pad [scampi::pad_of_port $block $port]
  set pin [$pad findITerm c2p]
  set box [$pin getBBox]
  set stem [string map {[ _ ] ""} $port]
  for {set stage 0} {$stage < $sort_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $sort_delay_cell -load_pins [list [get_pins [$pad getName]/c2p]] \
      -buffer_name "sort_delay_${stem}_$stage" -net_name "sort_delayed_${stem}_$stage" \
      -location [list [scampi::um [$box xMin]] [scampi::um [$box yMin]]]
  }
}

# Join the new cells to the supplies before they are held: global_connect
# leaves a held cell's pins alone, and on run F's chip sign-off's grid check
# found the 44 supply pins of these cells on no net.
global_connect

# Keep the delay cells as they are. In the ECO on the first routed chip, the
# timing repair after this step turned each pair into buf_1 and buf_8, and
# sort output hold stayed at -1.142 ns.
set_dont_touch [get_cells sort_delay_*]
puts "sort_delay: $sort_delay_stages delay cells on each of 11 sort outputs, held as they are"
