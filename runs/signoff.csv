name,figure,value
cfm,bench_track_latency_cycles,8069
cfm,cell_area_um2,1.44453e+06
cfm,core_area_um2,4.37692e+06
cfm,die_area_um2,4.41451e+06
cfm,excepted_endpoints,165
cfm,exceptions,13
cfm,hold_slack_ns,0.044962
cfm,max_delays_ns,28.47
cfm,period_ns,8.47
cfm,power_mw,128.453
cfm,setup_slack_ns,0.274807
cfm,synth_cells,90180
cfm,timed_endpoints,80283
cfm,wire_length_um,5.88961e+06
