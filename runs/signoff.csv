name,figure,value
scampi,bench_event_cycles,512
scampi,bench_lanes,2
scampi,bench_sort_latency_cycles,572
scampi,cell_area_um2,1.46477e+06
scampi,core_area_um2,7.35413e+06
scampi,die_area_um2,1.17926e+07
scampi,event_time_by_lanes,1024
scampi,excepted_endpoints,422
scampi,exceptions,31
scampi,hold_slack_ns,0.043838
scampi,max_delays_ns,10
scampi,period_ns,10
scampi,power_mw,44.9803
scampi,setup_slack_ns,0.112547
scampi,sort_latency_beyond_event_time_by_lanes,1016
scampi,sort_latency_spread_cycles,0
scampi,synth_cells,119466
scampi,timed_endpoints,50128
scampi,wire_length_um,7.84774e+06
