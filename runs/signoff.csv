name,figure,value
mie_slice,bench_cold_data_latency_cycles,7
mie_slice,bench_cold_request_to_status_cycles,495
mie_slice,bench_cold_status_latency_cycles,55
mie_slice,bench_cycles,18728
mie_slice,bench_data_latency_cycles,7
mie_slice,bench_lines_per_kcycle,285.6
mie_slice,bench_random_lines_per_kcycle,219
mie_slice,bench_raw_status_latency_cycles,55
mie_slice,bench_status_latency_cycles,55
mie_slice,bench_stream_lines_per_kcycle,260.8
mie_slice,bench_window_end_ns,18407.5
mie_slice,bench_window_start_ns,4407.5
mie_slice,cell_area_um2,12060.8
mie_slice,core_area_um2,26310.3
mie_slice,die_area_um2,27057.7
mie_slice,excepted_endpoints,0
mie_slice,exceptions,2
mie_slice,hold_slack_ns,0.000405
mie_slice,period_ns,1
mie_slice,power_mw,37.43
mie_slice,setup_slack_ns,0.00767
mie_slice,synth_cells,68040
mie_slice,timed_endpoints,66605
mie_slice,wire_length_um,808745
mie_top,bench_cold_data_latency_cycles,7
mie_top,bench_cold_request_to_status_cycles,495
mie_top,bench_cold_status_latency_cycles,55
mie_top,bench_cycles,18728
mie_top,bench_data_latency_cycles,7
mie_top,bench_lines_per_kcycle,285.6
mie_top,bench_random_lines_per_kcycle,219
mie_top,bench_raw_status_latency_cycles,55
mie_top,bench_status_latency_cycles,55
mie_top,bench_stream_lines_per_kcycle,260.8
mie_top,bench_window_end_ns,18407.5
mie_top,bench_window_start_ns,4407.5
mie_top,cell_area_um2,16248.1
mie_top,core_area_um2,195586
mie_top,die_area_um2,197581
mie_top,excepted_endpoints,296
mie_top,exceptions,10
mie_top,hold_slack_ns,-0.021033
mie_top,max_delays_ns,13
mie_top,period_ns,1
mie_top,power_mw,257.324
mie_top,setup_slack_ns,-0.08859
mie_top,synth_cells,83570
mie_top,timed_endpoints,97694
mie_top,wire_length_um,1.87314e+06
