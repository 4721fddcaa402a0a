name,figure,value
mda_slice,bench_bytes_per_ns,63.98
mda_slice,bench_bytes_per_ns_256,63.19
mda_slice,bench_bytes_per_ns_256_end_ns,4912
mda_slice,bench_bytes_per_ns_256_start_ns,3412
mda_slice,bench_bytes_per_ns_end_ns,2390
mda_slice,bench_bytes_per_ns_start_ns,390
mda_slice,bench_cycles,7674
mda_slice,bench_latency_cycles,13
mda_slice,bench_latency_misaligned_cycles,13
mda_slice,bench_latency_misaligned_spread_cycles,0
mda_slice,bench_latency_spread_cycles,0
mda_slice,cell_area_um2,2531.12
mda_slice,core_area_um2,11169.4
mda_slice,die_area_um2,11169.4
mda_slice,excepted_endpoints,0
mda_slice,exceptions,2
mda_slice,hold_slack_ns,0.013121
mda_slice,period_ns,1
mda_slice,power_mw,16.8491
mda_slice,setup_slack_ns,0.053753
mda_slice,synth_cells,13165
mda_slice,timed_endpoints,14226
mda_slice,wire_length_um,129429
mda_top,bench_bytes_per_ns,63.98
mda_top,bench_bytes_per_ns_256,63.19
mda_top,bench_bytes_per_ns_256_end_ns,4912
mda_top,bench_bytes_per_ns_256_start_ns,3412
mda_top,bench_bytes_per_ns_end_ns,2390
mda_top,bench_bytes_per_ns_start_ns,390
mda_top,bench_cycles,7674
mda_top,bench_latency_cycles,13
mda_top,bench_latency_misaligned_cycles,13
mda_top,bench_latency_misaligned_spread_cycles,0
mda_top,bench_latency_spread_cycles,0
mda_top,cell_area_um2,23595.3
mda_top,core_area_um2,86231.5
mda_top,die_area_um2,86231.5
mda_top,excepted_endpoints,20
mda_top,exceptions,6
mda_top,hold_slack_ns,0.010756
mda_top,max_delays_ns,13
mda_top,period_ns,1
mda_top,power_mw,113.529
mda_top,setup_slack_ns,0.027538
mda_top,synth_cells,74102
mda_top,timed_endpoints,173942
mda_top,wire_length_um,1.27245e+06
