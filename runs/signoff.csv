name,figure,value
wbm,bench_beat_rate_permille,1000
wbm,bench_completion_latency_cycles,10
wbm,bench_completion_rate_permille,1000
wbm,cell_area_um2,7769
wbm,core_area_um2,30100.2
wbm,die_area_um2,31639.2
wbm,excepted_endpoints,312
wbm,exceptions,12
wbm,hold_slack_ns,-0.000404
wbm,max_delays_ns,11.176
wbm,period_ns,1.176
wbm,power_mw,68.3224
wbm,setup_slack_ns,0.034505
wbm,synth_cells,45489
wbm,timed_endpoints,41820
wbm,wire_length_um,402570
