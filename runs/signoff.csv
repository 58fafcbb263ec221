name,figure,value
ctrc_slice,bench_bist_cycles,11539
ctrc_slice,bench_hit_latency_cycles,8
ctrc_slice,bench_requests_per_cycle,2
ctrc_slice,bench_workload_window_end_ns,5235
ctrc_slice,bench_workload_window_start_ns,1235
ctrc_slice,cell_area_um2,4273.86
ctrc_slice,core_area_um2,21100.5
ctrc_slice,die_area_um2,21741.5
ctrc_slice,excepted_endpoints,24
ctrc_slice,exceptions,3
ctrc_slice,hold_slack_ns,0.004518
ctrc_slice,period_ns,1
ctrc_slice,power_mw,61.9206
ctrc_slice,setup_slack_ns,0.026728
ctrc_slice,synth_cells,29027
ctrc_slice,timed_endpoints,41260
ctrc_slice,wire_length_um,330218
ctrc_top,bench_bist_cycles,11539
ctrc_top,bench_hit_latency_cycles,8
ctrc_top,bench_requests_per_cycle,2
ctrc_top,bench_workload_window_end_ns,5235
ctrc_top,bench_workload_window_start_ns,1235
ctrc_top,cell_area_um2,10569.5
ctrc_top,core_area_um2,135337
ctrc_top,die_area_um2,136954
ctrc_top,excepted_endpoints,772
ctrc_top,exceptions,15
ctrc_top,hold_slack_ns,-0.041809
ctrc_top,max_delays_ns,5
ctrc_top,period_ns,1
ctrc_top,power_mw,294.659
ctrc_top,setup_slack_ns,-0.169247
ctrc_top,synth_cells,40579
ctrc_top,timed_endpoints,106648
ctrc_top,wire_length_um,1.79761e+06
