name,figure,value
lds,bench_cycles,3350
lds,bench_far_latency,9
lds,bench_near_latency,9
lds,bench_wave_beats,6
lds,bench_wave_cycles,6
lds,cell_area_um2,13811.2
lds,core_area_um2,108928
lds,die_area_um2,108928
lds,excepted_endpoints,20
lds,exceptions,22
lds,hold_slack_ns,-0.006686
lds,max_delays_ns,10.136
lds,period_ns,0.909
lds,power_mw,405.938
lds,setup_slack_ns,-0.283275
lds,synth_cells,48533
lds,timed_endpoints,61518
lds,wave_rate,1
lds,wire_length_um,1.52853e+06
lds_slice,bench_cycles,3350
lds_slice,bench_far_latency,9
lds_slice,bench_near_latency,9
lds_slice,bench_wave_beats,6
lds_slice,bench_wave_cycles,6
lds_slice,cell_area_um2,2191.53
lds_slice,core_area_um2,8843.64
lds_slice,die_area_um2,9254.68
lds_slice,excepted_endpoints,0
lds_slice,exceptions,2
lds_slice,hold_slack_ns,0.012469
lds_slice,period_ns,0.909
lds_slice,power_mw,45.0298
lds_slice,setup_slack_ns,0.010376
lds_slice,synth_cells,13131
lds_slice,timed_endpoints,8998
lds_slice,wire_length_um,127681
lds_slice_b0,bench_cycles,3350
lds_slice_b0,bench_far_latency,9
lds_slice_b0,bench_near_latency,9
lds_slice_b0,bench_wave_beats,6
lds_slice_b0,bench_wave_cycles,6
lds_slice_b0,cell_area_um2,2234.94
lds_slice_b0,core_area_um2,8843.64
lds_slice_b0,die_area_um2,9254.68
lds_slice_b0,excepted_endpoints,0
lds_slice_b0,exceptions,2
lds_slice_b0,hold_slack_ns,0.004866
lds_slice_b0,period_ns,0.909
lds_slice_b0,power_mw,45.0754
lds_slice_b0,setup_slack_ns,0.009464
lds_slice_b0,synth_cells,16622
lds_slice_b0,timed_endpoints,8998
lds_slice_b0,wire_length_um,127803
