name,figure,value
tsort_tile,bench_cycles,3141
tsort_tile,bench_gtags_per_s,6.4
tsort_tile,bench_idle_power_from_ns,103.75
tsort_tile,bench_idle_power_to_ns,2603.75
tsort_tile,bench_latency_cycles,4
tsort_tile,bench_moved_per_insert,81.42
tsort_tile,bench_partial_gtags_per_s,1.6
tsort_tile,bench_partial_moved_per_insert,81.06
tsort_tile,bench_partial_power_from_ns,622.5
tsort_tile,bench_partial_power_to_ns,3122.5
tsort_tile,bench_power_from_ns,622.5
tsort_tile,bench_power_to_ns,3122.5
tsort_tile,cell_area_um2,3769.56
tsort_tile,core_area_um2,6127.24
tsort_tile,die_area_um2,6307.31
tsort_tile,excepted_endpoints,0
tsort_tile,exceptions,4
tsort_tile,hold_slack_ns,0.009182
tsort_tile,period_ns,1.25
tsort_tile,power_mw,8.60387
tsort_tile,setup_slack_ns,0.077834
tsort_tile,synth_cells,20332
tsort_tile,timed_endpoints,18674
tsort_tile,wire_length_um,122751
