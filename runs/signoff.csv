name,figure,value
scampi,bench_event_cycles,512
scampi,bench_lanes,2
scampi,bench_sort_latency_cycles,572
scampi,cell_area_um2,1.45272e+06
scampi,core_area_um2,7.34502e+06
scampi,die_area_um2,1.17865e+07
scampi,event_time_by_lanes,1024
scampi,excepted_endpoints,438
scampi,exceptions,33
scampi,hold_slack_ns,0.057726
scampi,max_delays_ns,15
scampi,period_ns,10
scampi,power_mw,44.4098
scampi,setup_slack_ns,0.680803
scampi,sort_latency_beyond_event_time_by_lanes,1016
scampi,sort_latency_spread_cycles,0
scampi,synth_cells,119852
scampi,timed_endpoints,50140
scampi,wire_length_um,7.47982e+06
