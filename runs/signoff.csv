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
tsort,cell_area_um2,5287.28
tsort,core_area_um2,70102.8
tsort,die_area_um2,70102.8
tsort,excepted_endpoints,426
tsort,exceptions,18
tsort,hold_slack_ns,0.005571
tsort,max_delays_ns,11.25
tsort,period_ns,1.25
tsort,power_mw,92.9122
tsort,setup_slack_ns,0.032479
tsort,synth_cells,23197
tsort,timed_endpoints,24443
tsort,wire_length_um,417778
tsort_eco2,bench_cycles,3141
tsort_eco2,bench_gtags_per_s,6.4
tsort_eco2,bench_idle_power_from_ns,103.75
tsort_eco2,bench_idle_power_to_ns,2603.75
tsort_eco2,bench_latency_cycles,4
tsort_eco2,bench_moved_per_insert,81.42
tsort_eco2,bench_partial_gtags_per_s,1.6
tsort_eco2,bench_partial_moved_per_insert,81.06
tsort_eco2,bench_partial_power_from_ns,622.5
tsort_eco2,bench_partial_power_to_ns,3122.5
tsort_eco2,bench_power_from_ns,622.5
tsort_eco2,bench_power_to_ns,3122.5
tsort_eco2,cell_area_um2,5287.28
tsort_eco2,core_area_um2,70102.8
tsort_eco2,die_area_um2,70102.8
tsort_eco2,excepted_endpoints,426
tsort_eco2,exceptions,18
tsort_eco2,hold_slack_ns,0.005126
tsort_eco2,max_delays_ns,11.25
tsort_eco2,period_ns,1.25
tsort_eco2,power_mw,92.9126
tsort_eco2,setup_slack_ns,0.032153
tsort_eco2,synth_cells,23155
tsort_eco2,timed_endpoints,24445
tsort_eco2,wire_length_um,418231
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
tsort_tile,cell_area_um2,3418.56
tsort_tile,core_area_um2,5374.77
tsort_tile,die_area_um2,5543.46
tsort_tile,excepted_endpoints,0
tsort_tile,exceptions,4
tsort_tile,hold_slack_ns,0.006316
tsort_tile,period_ns,1.25
tsort_tile,power_mw,6.88251
tsort_tile,setup_slack_ns,0.0618
tsort_tile,synth_cells,17984
tsort_tile,timed_endpoints,18934
tsort_tile,wire_length_um,108033
