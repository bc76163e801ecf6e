name,figure,value
wbm,bench_beat_rate_permille,1000
wbm,bench_completion_latency_cycles,12
wbm,bench_completion_rate_permille,1000
wbm,cell_area_um2,7956.8
wbm,core_area_um2,30100.2
wbm,die_area_um2,31639.2
wbm,excepted_endpoints,312
wbm,exceptions,12
wbm,hold_slack_ns,0.005577
wbm,max_delays_ns,11.176
wbm,period_ns,1.176
wbm,power_mw,68.5729
wbm,setup_slack_ns,0.042892
wbm,synth_cells,46529
wbm,timed_endpoints,42154
wbm,wire_length_um,414565
wbm_1g,bench_beat_rate_permille,1000
wbm_1g,bench_completion_latency_cycles,11
wbm_1g,bench_completion_rate_permille,1000
wbm_1g,cell_area_um2,8163.68
wbm_1g,core_area_um2,30100.2
wbm_1g,die_area_um2,31639.2
wbm_1g,excepted_endpoints,312
wbm_1g,exceptions,12
wbm_1g,hold_slack_ns,0.001222
wbm_1g,max_delays_ns,11
wbm_1g,period_ns,1
wbm_1g,power_mw,80.855
wbm_1g,setup_slack_ns,0.01612
wbm_1g,synth_cells,46529
wbm_1g,timed_endpoints,42254
wbm_1g,wire_length_um,411082
wbm_compact,bench_beat_rate_permille,1000
wbm_compact,bench_completion_latency_cycles,12
wbm_compact,bench_completion_rate_permille,1000
wbm_compact,cell_area_um2,7969.95
wbm_compact,core_area_um2,23138.2
wbm_compact,die_area_um2,24489.9
wbm_compact,excepted_endpoints,312
wbm_compact,exceptions,12
wbm_compact,hold_slack_ns,0.009228
wbm_compact,max_delays_ns,11.176
wbm_compact,period_ns,1.176
wbm_compact,power_mw,68.6422
wbm_compact,setup_slack_ns,0.010641
wbm_compact,synth_cells,46529
wbm_compact,timed_endpoints,42152
wbm_compact,wire_length_um,402057
wbm_eco,bench_beat_rate_permille,1000
wbm_eco,bench_completion_latency_cycles,12
wbm_eco,bench_completion_rate_permille,1000
wbm_eco,cell_area_um2,7962.82
wbm_eco,core_area_um2,30100.2
wbm_eco,die_area_um2,31639.2
wbm_eco,eco_cells_changed,52
wbm_eco,excepted_endpoints,312
wbm_eco,exceptions,12
wbm_eco,hold_slack_ns,0.005574
wbm_eco,max_delays_ns,11.176
wbm_eco,period_ns,1.176
wbm_eco,power_mw,68.5758
wbm_eco,setup_slack_ns,0.032896
wbm_eco,synth_cells,46426
wbm_eco,timed_endpoints,42158
wbm_eco,wire_length_um,415569
wbm_eco_metal,bench_beat_rate_permille,1000
wbm_eco_metal,bench_completion_latency_cycles,12
wbm_eco_metal,bench_completion_rate_permille,1000
wbm_eco_metal,cell_area_um2,7956.8
wbm_eco_metal,core_area_um2,30100.2
wbm_eco_metal,die_area_um2,31639.2
wbm_eco_metal,excepted_endpoints,312
wbm_eco_metal,exceptions,12
wbm_eco_metal,hold_slack_ns,0.005571
wbm_eco_metal,max_delays_ns,11.176
wbm_eco_metal,period_ns,1.176
wbm_eco_metal,power_mw,68.5734
wbm_eco_metal,setup_slack_ns,0.036915
wbm_eco_metal,synth_cells,46426
wbm_eco_metal,timed_endpoints,42156
wbm_eco_metal,wire_length_um,415569
