name,figure,value
cfm,bench_track_latency_cycles,8069
