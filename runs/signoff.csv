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
tsort,cell_area_um2,5031.5
tsort,core_area_um2,70102.8
tsort,die_area_um2,70102.8
tsort,excepted_endpoints,412
tsort,exceptions,16
tsort,hold_slack_ns,0.005486
tsort,max_delays_ns,11.25
tsort,period_ns,1.25
tsort,power_mw,92.9005
tsort,setup_slack_ns,0.040695
tsort,synth_cells,23166
tsort,timed_endpoints,24470
tsort,wire_length_um,388740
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
tsort_tile,cell_area_um2,3368.93
tsort_tile,core_area_um2,5374.77
tsort_tile,die_area_um2,5543.46
tsort_tile,excepted_endpoints,0
tsort_tile,exceptions,4
tsort_tile,hold_slack_ns,0.005012
tsort_tile,period_ns,1.25
tsort_tile,power_mw,6.86745
tsort_tile,setup_slack_ns,0.059125
tsort_tile,synth_cells,17984
tsort_tile,timed_endpoints,18934
tsort_tile,wire_length_um,107994
