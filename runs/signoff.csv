name,figure,value
mda_slice,bench_bytes_per_ns,63.98
mda_slice,bench_bytes_per_ns_256,63.19
mda_slice,bench_bytes_per_ns_256_end_ns,4912
mda_slice,bench_bytes_per_ns_256_start_ns,3412
mda_slice,bench_bytes_per_ns_end_ns,2390
mda_slice,bench_bytes_per_ns_start_ns,390
mda_slice,bench_cycles,7654
mda_slice,bench_latency_cycles,13
mda_slice,bench_latency_misaligned_cycles,13
mda_slice,bench_latency_misaligned_spread_cycles,0
mda_slice,bench_latency_spread_cycles,0
mda_slice,cell_area_um2,2482.73
mda_slice,core_area_um2,11169.4
mda_slice,die_area_um2,11169.4
mda_slice,excepted_endpoints,0
mda_slice,exceptions,2
mda_slice,hold_slack_ns,0.01281
mda_slice,period_ns,1
mda_slice,power_mw,31.9139
mda_slice,setup_slack_ns,0.055561
mda_slice,synth_cells,13156
mda_slice,timed_endpoints,14204
mda_slice,wire_length_um,126079
mda_top,bench_bytes_per_ns,63.98
mda_top,bench_bytes_per_ns_256,63.19
mda_top,bench_bytes_per_ns_256_end_ns,4912
mda_top,bench_bytes_per_ns_256_start_ns,3412
mda_top,bench_bytes_per_ns_end_ns,2390
mda_top,bench_bytes_per_ns_start_ns,390
mda_top,bench_cycles,7654
mda_top,bench_latency_cycles,13
mda_top,bench_latency_misaligned_cycles,13
mda_top,bench_latency_misaligned_spread_cycles,0
mda_top,bench_latency_spread_cycles,0
mda_top,cell_area_um2,23282.2
mda_top,core_area_um2,86090.6
mda_top,die_area_um2,86090.6
mda_top,excepted_endpoints,20
mda_top,exceptions,6
mda_top,hold_slack_ns,0.01069
mda_top,max_delays_ns,13
mda_top,period_ns,1
mda_top,power_mw,175.185
mda_top,setup_slack_ns,0.032179
mda_top,synth_cells,73194
mda_top,timed_endpoints,173796
mda_top,wire_length_um,1.25323e+06
mda_top_eco1,bench_bytes_per_ns,63.98
mda_top_eco1,bench_bytes_per_ns_256,63.19
mda_top_eco1,bench_bytes_per_ns_256_end_ns,4912
mda_top_eco1,bench_bytes_per_ns_256_start_ns,3412
mda_top_eco1,bench_bytes_per_ns_end_ns,2390
mda_top_eco1,bench_bytes_per_ns_start_ns,390
mda_top_eco1,bench_cycles,7674
mda_top_eco1,bench_latency_cycles,13
mda_top_eco1,bench_latency_misaligned_cycles,13
mda_top_eco1,bench_latency_misaligned_spread_cycles,0
mda_top_eco1,bench_latency_spread_cycles,0
mda_top_eco1,cell_area_um2,23312.8
mda_top_eco1,core_area_um2,86090.6
mda_top_eco1,die_area_um2,86090.6
mda_top_eco1,excepted_endpoints,20
mda_top_eco1,exceptions,6
mda_top_eco1,hold_slack_ns,0.01069
mda_top_eco1,max_delays_ns,13
mda_top_eco1,period_ns,1
mda_top_eco1,power_mw,175.271
mda_top_eco1,setup_slack_ns,0.032461
mda_top_eco1,synth_cells,73312
mda_top_eco1,timed_endpoints,173932
mda_top_eco1,wire_length_um,1.26144e+06
