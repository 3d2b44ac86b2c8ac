name,figure,value
lpc_slice,bench_flush_peak_cycles,1250
lpc_slice,bench_hit_latency_cycles,8
lpc_slice,bench_hit_ops_per_kcycle,1000
lpc_slice,bench_peak_end_ns,14110
lpc_slice,bench_peak_start_ns,7054
lpc_slice,bench_slice_ops_per_kcycle,500
lpc_slice,cell_area_um2,5910.4
lpc_slice,core_area_um2,21516.9
lpc_slice,die_area_um2,22166
lpc_slice,excepted_endpoints,0
lpc_slice,exceptions,1
lpc_slice,hold_slack_ns,0.010333
lpc_slice,period_ns,1.176
lpc_slice,power_mw,40.5855
lpc_slice,setup_slack_ns,0.031789
lpc_slice,synth_cells,37956
lpc_slice,timed_endpoints,36512
lpc_slice,wire_length_um,325682
lpc_top,bench_flush_peak_cycles,1250
lpc_top,bench_hit_latency_cycles,8
lpc_top,bench_hit_ops_per_kcycle,1000
lpc_top,bench_peak_end_ns,14110
lpc_top,bench_peak_start_ns,7054
lpc_top,bench_slice_ops_per_kcycle,500
lpc_top,cell_area_um2,5583.48
lpc_top,core_area_um2,121875
lpc_top,die_area_um2,122297
lpc_top,excepted_endpoints,12717
lpc_top,exceptions,16
lpc_top,hold_slack_ns,0.005723
lpc_top,max_delays_ns,13.176
lpc_top,period_ns,1.176
lpc_top,power_mw,204.091
lpc_top,setup_slack_ns,0.032608
lpc_top,synth_cells,29495
lpc_top,timed_endpoints,34731
lpc_top,wire_length_um,698289
