# Shift clock tree balance

# In shift the tester drives one clock on ev_clk, rd_clk and spi_sclk, so
# the readout and SPI trees meet the core tree in the chains and in the
# crossings. Their trees are far shorter than the core's (1.9 and 2.5 ns
# against 4.0 ns at the slow corner), so buffers are added at their roots
# until each tree's mean register arrival is within one buffer of the
# core's. Buffers of one kind keep the ratio close at the fast corner too.
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster sg13g2_buf_2]
set balance_ports {rd_clk spi_sclk}

# register clock pins of each clock root
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![scampi::is_flop $inst]} continue
  set root [lindex [scampi::clock_domain [$inst findITerm CLK]] 0]
  dict lappend sinks $root "[$inst getName]/CLK"
}

proc scampi::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

estimate_parasitics -placement
set target [scampi::mean_arrival [dict get $sinks ev_clk]]
puts [format "clock_balance: ev_clk tree mean %.3f ns" $target]

foreach port $balance_ports {
  set pad [scampi::pad_of_port $block $port]
  set root_net [scampi::core_net_of_pad $pad]
  set pins [dict get $sinks $port]
  set mean [scampi::mean_arrival $pins]
  set start $mean
  set added 0
  set box [[$pad findITerm p2c] getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Add buffers between the pad and the tree, one at first to learn the
  # step, then as many as the step says, and one at a time at the end.
  set step 0.0
  set count 1
  while {$mean + $step / 2 < $target && $added < 40} {
    for {set n 0} {$n < $count} {incr n} {
      set buffer [odb::dbInst_create $block $balance_master "clock_balance_${port}_$added"]
      set net [odb::dbNet_create $block "clock_balance_${port}_net_$added"]
      $net setSigType CLOCK
      foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm X] connect $net
      $buffer setLocation $pad_x $pad_y
      $buffer setPlacementStatus PLACED
      incr added
    }
    estimate_parasitics -placement
    set before $mean
    set mean [scampi::mean_arrival $pins]
    set step [expr {($mean - $before) / $count}]
    if {$step <= 0.0} { error "clock_balance: $port tree did not grow with its buffers" }
    set count [expr {max(1, int(($target - $mean) / $step))}]
  }
  puts [format "clock_balance: %s tree mean %.3f ns, %d buffers added, now %.3f ns" \
    $port $start $added $mean]
}

global_connect
detailed_placement
