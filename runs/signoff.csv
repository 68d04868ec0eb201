name,figure,value
swc_slice,bench_code_latency_cycles,5
swc_slice,bench_cycles,49606
swc_slice,bench_fail_latency_cycles,3
swc_slice,bench_stream_end_ns,369608
swc_slice,bench_stream_start_ns,339518
swc_slice,bench_vectors_per_cycle,1
swc_slice,cell_area_um2,228331
swc_slice,core_area_um2,633226
swc_slice,die_area_um2,647741
swc_slice,excepted_endpoints,0
swc_slice,exceptions,6
swc_slice,hold_slack_ns,0.038851
swc_slice,period_ns,7.5
swc_slice,power_mw,7.05669
swc_slice,setup_slack_ns,0.890621
swc_slice,synth_cells,11974
swc_slice,timed_endpoints,8622
swc_slice,wire_length_um,663033
swc_top,bench_code_latency_cycles,5
swc_top,bench_cycles,49606
swc_top,bench_fail_latency_cycles,3
swc_top,bench_stream_end_ns,369608
swc_top,bench_stream_start_ns,339518
swc_top,bench_vectors_per_cycle,1
swc_top,cell_area_um2,310388
swc_top,core_area_um2,4.15714e+06
swc_top,die_area_um2,4.18904e+06
swc_top,excepted_endpoints,62
swc_top,exceptions,14
swc_top,hold_slack_ns,0.099875
swc_top,max_delays_ns,22.5
swc_top,period_ns,7.5
swc_top,power_mw,47.9818
swc_top,setup_slack_ns,0.084069
swc_top,synth_cells,7571
swc_top,timed_endpoints,20483
swc_top,wire_length_um,2.29253e+06
swc_top-rev2,bench_code_latency_cycles,5
swc_top-rev2,bench_cycles,49754
swc_top-rev2,bench_fail_latency_cycles,3
swc_top-rev2,bench_stream_end_ns,370658
swc_top-rev2,bench_stream_start_ns,340568
swc_top-rev2,bench_vectors_per_cycle,1
swc_top-rev2,cell_area_um2,310388
swc_top-rev2,core_area_um2,4.15714e+06
swc_top-rev2,die_area_um2,4.18904e+06
swc_top-rev2,excepted_endpoints,62
swc_top-rev2,exceptions,14
swc_top-rev2,hold_slack_ns,0.100576
swc_top-rev2,max_delays_ns,22.5
swc_top-rev2,period_ns,7.5
swc_top-rev2,power_mw,47.9588
swc_top-rev2,setup_slack_ns,-0.133866
swc_top-rev2,synth_cells,7549
swc_top-rev2,timed_endpoints,20488
swc_top-rev2,wire_length_um,2.29814e+06
