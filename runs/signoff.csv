name,figure,value
cfm,bench_track_latency_cycles,8069
cfm,cell_area_um2,1.60108e+06
cfm,core_area_um2,4.37692e+06
cfm,die_area_um2,4.41451e+06
cfm,excepted_endpoints,163
cfm,exceptions,13
cfm,hold_slack_ns,0.0509
cfm,max_delays_ns,28.47
cfm,period_ns,8.47
cfm,power_mw,153.534
cfm,setup_slack_ns,0.285394
cfm,synth_cells,90180
cfm,timed_endpoints,77846
cfm,wire_length_um,6.16676e+06
