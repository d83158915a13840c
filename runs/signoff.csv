name,figure,value
srt,bench_fills_per_cycle,1
srt,bench_handles_per_cycle,8
srt,bench_lookup_latency_cycles,9
srt,bench_random_fills_per_cycle,0.485
srt,bench_random_handles_per_cycle,0.66
srt,bench_random_lookup_latency_cycles,184
srt,bench_random_returns_per_cycle,0.191
srt,bench_returns_per_cycle,2
srt,cell_area_um2,9091.43
srt,core_area_um2,125112
srt,die_area_um2,125112
srt,excepted_endpoints,27234
srt,exceptions,15
srt,hold_slack_ns,0.005389
srt,max_delays_ns,16.818
srt,period_ns,0.909
srt,power_mw,422.387
srt,setup_slack_ns,0.035684
srt,synth_cells,25733
srt,timed_endpoints,74629
srt,wire_length_um,1.17953e+06
srt_slice,bench_fills_per_cycle,1
srt_slice,bench_handles_per_cycle,8
srt_slice,bench_lookup_latency_cycles,9
srt_slice,bench_random_fills_per_cycle,0.485
srt_slice,bench_random_handles_per_cycle,0.66
srt_slice,bench_random_lookup_latency_cycles,184
srt_slice,bench_random_returns_per_cycle,0.191
srt_slice,bench_returns_per_cycle,2
srt_slice,cell_area_um2,4316.99
srt_slice,core_area_um2,11671.6
srt_slice,die_area_um2,11671.6
srt_slice,excepted_endpoints,0
srt_slice,exceptions,3
srt_slice,hold_slack_ns,0.001882
srt_slice,period_ns,0.909
srt_slice,power_mw,50.4365
srt_slice,setup_slack_ns,0.020147
srt_slice,synth_cells,23996
srt_slice,timed_endpoints,31956
srt_slice,wire_length_um,234066
