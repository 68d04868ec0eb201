name,figure,value
swc_slice,bench_code_latency_cycles,5
swc_slice,bench_cycles,49606
swc_slice,bench_fail_latency_cycles,3
swc_slice,bench_stream_end_ns,369608
swc_slice,bench_stream_start_ns,339518
swc_slice,bench_vectors_per_cycle,1
swc_slice,cell_area_um2,227782
swc_slice,core_area_um2,620561
swc_slice,die_area_um2,635040
swc_slice,excepted_endpoints,0
swc_slice,exceptions,6
swc_slice,hold_slack_ns,0.043631
swc_slice,period_ns,7.5
swc_slice,power_mw,6.93959
swc_slice,setup_slack_ns,0.857814
swc_slice,synth_cells,11974
swc_slice,timed_endpoints,8622
swc_slice,wire_length_um,662559
swc_top,bench_code_latency_cycles,5
swc_top,bench_cycles,49606
swc_top,bench_fail_latency_cycles,3
swc_top,bench_stream_end_ns,369608
swc_top,bench_stream_start_ns,339518
swc_top,bench_vectors_per_cycle,1
swc_top,cell_area_um2,303729
swc_top,core_area_um2,4.1055e+06
swc_top,die_area_um2,4.1374e+06
swc_top,excepted_endpoints,62
swc_top,exceptions,14
swc_top,hold_slack_ns,0.116576
swc_top,max_delays_ns,22.5
swc_top,period_ns,7.5
swc_top,power_mw,47.5773
swc_top,setup_slack_ns,0.063691
swc_top,synth_cells,7569
swc_top,timed_endpoints,20483
swc_top,wire_length_um,2.3872e+06
swc_top-rev2,bench_code_latency_cycles,5
swc_top-rev2,bench_cycles,49754
swc_top-rev2,bench_fail_latency_cycles,3
swc_top-rev2,bench_stream_end_ns,370658
swc_top-rev2,bench_stream_start_ns,340568
swc_top-rev2,bench_vectors_per_cycle,1
swc_top-rev2,cell_area_um2,303729
swc_top-rev2,core_area_um2,4.1055e+06
swc_top-rev2,die_area_um2,4.1374e+06
swc_top-rev2,excepted_endpoints,62
swc_top-rev2,exceptions,14
swc_top-rev2,hold_slack_ns,0.115563
swc_top-rev2,max_delays_ns,22.5
swc_top-rev2,period_ns,7.5
swc_top-rev2,power_mw,47.5632
swc_top-rev2,setup_slack_ns,0.006734
swc_top-rev2,synth_cells,7529
swc_top-rev2,timed_endpoints,20488
swc_top-rev2,wire_length_um,2.40237e+06
