name,figure,value
agu_slice,bench_first_read_cycles,11
agu_slice,bench_misaligned_sectors_per_kcycle,1000
agu_slice,bench_request_window_cycles,64
agu_slice,bench_sectors_per_kcycle,1000
agu_slice,bench_two_macro_sectors_per_kcycle,928
agu_slice,cell_area_um2,5272.35
agu_slice,core_area_um2,21510.3
agu_slice,die_area_um2,22084.2
agu_slice,excepted_endpoints,3302
agu_slice,exceptions,6
agu_slice,hold_slack_ns,0.011367
agu_slice,max_delays_ns,10.909
agu_slice,period_ns,0.909
agu_slice,power_mw,39.4458
agu_slice,setup_slack_ns,0.028257
agu_slice,synth_cells,23427
agu_slice,timed_endpoints,32015
agu_slice,wire_length_um,289371
agu_top,bench_first_read_cycles,11
agu_top,bench_misaligned_sectors_per_kcycle,1000
agu_top,bench_request_window_cycles,64
agu_top,bench_sectors_per_kcycle,1000
agu_top,bench_two_macro_sectors_per_kcycle,928
agu_top,cell_area_um2,5186.31
agu_top,core_area_um2,213401
agu_top,die_area_um2,215355
agu_top,excepted_endpoints,1080
agu_top,exceptions,11
agu_top,hold_slack_ns,0.010307
agu_top,max_delays_ns,37.727
agu_top,period_ns,0.909
agu_top,power_mw,320.652
agu_top,setup_slack_ns,0.034294
agu_top,synth_cells,16813
agu_top,timed_endpoints,45968
agu_top,wire_length_um,325539
agu_top_eco1,bench_first_read_cycles,11
agu_top_eco1,bench_misaligned_sectors_per_kcycle,1000
agu_top_eco1,bench_request_window_cycles,64
agu_top_eco1,bench_sectors_per_kcycle,1000
agu_top_eco1,bench_two_macro_sectors_per_kcycle,928
agu_top_eco1,cell_area_um2,5212.35
agu_top_eco1,core_area_um2,213401
agu_top_eco1,die_area_um2,215355
agu_top_eco1,excepted_endpoints,1124
agu_top_eco1,exceptions,11
agu_top_eco1,hold_slack_ns,0.010852
agu_top_eco1,max_delays_ns,37.727
agu_top_eco1,period_ns,0.909
agu_top_eco1,power_mw,320.75
agu_top_eco1,setup_slack_ns,0.03137
agu_top_eco1,synth_cells,16857
agu_top_eco1,timed_endpoints,46184
agu_top_eco1,wire_length_um,330648
agu_top_eco2,bench_first_read_cycles,11
agu_top_eco2,bench_misaligned_sectors_per_kcycle,1000
agu_top_eco2,bench_request_window_cycles,64
agu_top_eco2,bench_sectors_per_kcycle,1000
agu_top_eco2,bench_two_macro_sectors_per_kcycle,928
agu_top_eco2,cell_area_um2,5214.86
agu_top_eco2,core_area_um2,213401
agu_top_eco2,die_area_um2,215355
agu_top_eco2,excepted_endpoints,1140
agu_top_eco2,exceptions,11
agu_top_eco2,hold_slack_ns,0.010319
agu_top_eco2,max_delays_ns,37.727
agu_top_eco2,period_ns,0.909
agu_top_eco2,power_mw,320.758
agu_top_eco2,setup_slack_ns,0.03064
agu_top_eco2,synth_cells,16935
agu_top_eco2,timed_endpoints,46200
agu_top_eco2,wire_length_um,332033
