name,figure,value
cfm,bench_track_latency_cycles,8069
cfm,cell_area_um2,1.46952e+06
cfm,core_area_um2,4.37692e+06
cfm,die_area_um2,4.40464e+06
cfm,excepted_endpoints,159
cfm,exceptions,13
cfm,hold_slack_ns,0.048355
cfm,max_delays_ns,28.47
cfm,period_ns,8.47
cfm,power_mw,132.422
cfm,setup_slack_ns,0.313912
cfm,synth_cells,90180
cfm,timed_endpoints,80314
cfm,wire_length_um,6.83652e+06
