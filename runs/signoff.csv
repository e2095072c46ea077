name,figure,value
cfm,bench_track_latency_cycles,8069
cfm,cell_area_um2,1.44424e+06
cfm,core_area_um2,4.37692e+06
cfm,die_area_um2,4.41451e+06
cfm,excepted_endpoints,163
cfm,exceptions,13
cfm,hold_slack_ns,0.046348
cfm,max_delays_ns,28.47
cfm,period_ns,8.47
cfm,power_mw,128.461
cfm,setup_slack_ns,0.274811
cfm,synth_cells,90180
cfm,timed_endpoints,80282
cfm,wire_length_um,5.88948e+06
