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
tsort,cell_area_um2,5062.98
tsort,core_area_um2,75955.1
tsort,die_area_um2,75955.1
tsort,excepted_endpoints,412
tsort,exceptions,16
tsort,hold_slack_ns,0.005176
tsort,max_delays_ns,11.25
tsort,period_ns,1.25
tsort,power_mw,93.0128
tsort,setup_slack_ns,0.042488
tsort,synth_cells,23593
tsort,timed_endpoints,24470
tsort,wire_length_um,405771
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
tsort_tile,cell_area_um2,3403.64
tsort_tile,core_area_um2,6127.24
tsort_tile,die_area_um2,6307.31
tsort_tile,excepted_endpoints,0
tsort_tile,exceptions,4
tsort_tile,hold_slack_ns,0.007535
tsort_tile,period_ns,1.25
tsort_tile,power_mw,6.89715
tsort_tile,setup_slack_ns,0.056761
tsort_tile,synth_cells,17984
tsort_tile,timed_endpoints,18934
tsort_tile,wire_length_um,106443
