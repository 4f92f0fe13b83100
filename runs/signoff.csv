name,figure,value
tsort,bench_cycles,3141
tsort,bench_gtags_per_s,6.4
tsort,bench_idle_power_from_ns,103.75
tsort,bench_idle_power_to_ns,2603.75
tsort,bench_latency_cycles,4
tsort,bench_moved_per_insert,81.42
tsort,bench_partial_gtags_per_s,1.6
tsort,bench_partial_moved_per_insert,81.06
tsort,bench_partial_power_from_ns,622.5
tsort,bench_partial_power_to_ns,3122.5
tsort,bench_power_from_ns,622.5
tsort,bench_power_to_ns,3122.5
tsort,cell_area_um2,5219.32
tsort,core_area_um2,75955.1
tsort,die_area_um2,75955.1
tsort,excepted_endpoints,348
tsort,exceptions,16
tsort,hold_slack_ns,0.00289
tsort,max_delays_ns,11.25
tsort,period_ns,1.25
tsort,power_mw,107.59
tsort,setup_slack_ns,0.038754
tsort,synth_cells,23847
tsort,timed_endpoints,25186
tsort,wire_length_um,402120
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
tsort_tile,cell_area_um2,3769.27
tsort_tile,core_area_um2,6127.24
tsort_tile,die_area_um2,6307.31
tsort_tile,excepted_endpoints,0
tsort_tile,exceptions,4
tsort_tile,hold_slack_ns,0.003732
tsort_tile,period_ns,1.25
tsort_tile,power_mw,8.59513
tsort_tile,setup_slack_ns,0.075223
tsort_tile,synth_cells,20332
tsort_tile,timed_endpoints,18674
tsort_tile,wire_length_um,122465
