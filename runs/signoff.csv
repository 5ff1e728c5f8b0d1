name,figure,value
sched_slice,bench_grant_rate_gps,3.4014
sched_slice,bench_pause_stop_cycles,5
sched_slice,bench_regrant_cycles,8
sched_slice,cell_area_um2,3278.91
sched_slice,core_area_um2,6508.6
sched_slice,die_area_um2,7225.47
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.011085
sched_slice,period_ns,1.176
sched_slice,power_mw,38.0101
sched_slice,setup_slack_ns,0.087624
sched_slice,synth_cells,20035
sched_slice,timed_endpoints,21637
sched_slice,wire_length_um,152593
