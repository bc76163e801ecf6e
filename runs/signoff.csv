name,figure,value
wbm,bench_beat_rate_permille,1000
wbm,bench_completion_latency_cycles,10
wbm,bench_completion_rate_permille,1000
wbm,cell_area_um2,7827.38
wbm,core_area_um2,30100.2
wbm,die_area_um2,31639.2
wbm,excepted_endpoints,312
wbm,exceptions,12
wbm,hold_slack_ns,0.000888
wbm,max_delays_ns,11.176
wbm,period_ns,1.176
wbm,power_mw,68.3722
wbm,setup_slack_ns,0.028058
wbm,synth_cells,46276
wbm,timed_endpoints,41822
wbm,wire_length_um,401233
