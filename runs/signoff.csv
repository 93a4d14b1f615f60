name,figure,value
scampi,bench_event_cycles,512
scampi,bench_lanes,2
scampi,bench_sort_latency_cycles,572
scampi,cell_area_um2,1.47041e+06
scampi,core_area_um2,6.66709e+06
scampi,die_area_um2,1.09265e+07
scampi,event_time_by_lanes,1024
scampi,excepted_endpoints,282
scampi,exceptions,28
scampi,hold_slack_ns,-1.87473
scampi,max_delays_ns,10
scampi,period_ns,10
scampi,power_mw,48.7679
scampi,setup_slack_ns,-4.90172
scampi,sort_latency_beyond_event_time_by_lanes,1016
scampi,sort_latency_spread_cycles,0
scampi,synth_cells,118746
scampi,timed_endpoints,53409
scampi,wire_length_um,7.52713e+06
