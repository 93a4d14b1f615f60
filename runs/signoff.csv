name,figure,value
scampi,bench_event_cycles,512
scampi,bench_lanes,2
scampi,bench_sort_latency_cycles,572
scampi,cell_area_um2,1.43132e+06
scampi,core_area_um2,7.29486e+06
scampi,die_area_um2,1.17161e+07
scampi,event_time_by_lanes,1024
scampi,excepted_endpoints,440
scampi,exceptions,31
scampi,hold_slack_ns,0.033894
scampi,max_delays_ns,10
scampi,period_ns,10
scampi,power_mw,43.5451
scampi,setup_slack_ns,0.366675
scampi,sort_latency_beyond_event_time_by_lanes,1016
scampi,sort_latency_spread_cycles,0
scampi,synth_cells,118728
scampi,timed_endpoints,48919
scampi,wire_length_um,7.84763e+06
