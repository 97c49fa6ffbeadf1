name,figure,value
lds_slice,bench_cycles,3350
lds_slice,bench_far_latency,9
lds_slice,bench_near_latency,9
lds_slice,bench_wave_beats,6
lds_slice,bench_wave_cycles,6
lds_slice,cell_area_um2,2191.13
lds_slice,core_area_um2,8843.64
lds_slice,die_area_um2,9254.68
lds_slice,excepted_endpoints,0
lds_slice,exceptions,2
lds_slice,hold_slack_ns,0.011944
lds_slice,period_ns,0.909
lds_slice,power_mw,44.9713
lds_slice,setup_slack_ns,0.010508
lds_slice,synth_cells,13131
lds_slice,timed_endpoints,8998
lds_slice,wire_length_um,127238
