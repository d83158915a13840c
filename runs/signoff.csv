name,figure,value
srt,bench_fills_per_cycle,1
srt,bench_handles_per_cycle,8
srt,bench_lookup_latency_cycles,9
srt,bench_random_fills_per_cycle,0.485
srt,bench_random_handles_per_cycle,0.66
srt,bench_random_lookup_latency_cycles,184
srt,bench_random_returns_per_cycle,0.191
srt,bench_returns_per_cycle,2
srt,cell_area_um2,9393.6
srt,core_area_um2,125112
srt,die_area_um2,125112
srt,excepted_endpoints,558
srt,exceptions,16
srt,hold_slack_ns,0.00821
srt,max_delays_ns,16.818
srt,period_ns,0.909
srt,power_mw,424.11
srt,setup_slack_ns,0.01987
srt,synth_cells,25587
srt,timed_endpoints,61204
srt,wire_length_um,1.17847e+06
srt_slice,bench_fills_per_cycle,1
srt_slice,bench_handles_per_cycle,8
srt_slice,bench_lookup_latency_cycles,9
srt_slice,bench_random_fills_per_cycle,0.485
srt_slice,bench_random_handles_per_cycle,0.66
srt_slice,bench_random_lookup_latency_cycles,184
srt_slice,bench_random_returns_per_cycle,0.191
srt_slice,bench_returns_per_cycle,2
srt_slice,cell_area_um2,4239.47
srt_slice,core_area_um2,11671.6
srt_slice,die_area_um2,11671.6
srt_slice,excepted_endpoints,0
srt_slice,exceptions,4
srt_slice,hold_slack_ns,0.008497
srt_slice,period_ns,0.909
srt_slice,power_mw,50.8283
srt_slice,setup_slack_ns,0.04659
srt_slice,synth_cells,23996
srt_slice,timed_endpoints,26098
srt_slice,wire_length_um,232983
