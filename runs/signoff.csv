name,figure,value
agu_slice,bench_first_read_cycles,11
agu_slice,bench_misaligned_sectors_per_kcycle,1000
agu_slice,bench_request_window_cycles,64
agu_slice,bench_sectors_per_kcycle,1000
agu_slice,bench_two_macro_sectors_per_kcycle,964
agu_slice,cell_area_um2,5468.33
agu_slice,core_area_um2,20384.9
agu_slice,die_area_um2,20943.9
agu_slice,excepted_endpoints,5059
agu_slice,exceptions,5
agu_slice,hold_slack_ns,0.012017
agu_slice,max_delays_ns,10.909
agu_slice,period_ns,0.909
agu_slice,power_mw,41.4517
agu_slice,setup_slack_ns,0.064035
agu_slice,synth_cells,24674
agu_slice,timed_endpoints,32654
agu_slice,wire_length_um,294093
