name,figure,value
egress_sched,bench_grant_rate_gps,3.4014
egress_sched,bench_pause_stop_cycles,5
egress_sched,bench_regrant_cycles,8
egress_sched,cell_area_um2,851.589
egress_sched,core_area_um2,41008.5
egress_sched,die_area_um2,41008.5
egress_sched,excepted_endpoints,550
egress_sched,exceptions,15
egress_sched,hold_slack_ns,0.008122
egress_sched,max_delays_ns,1.176
egress_sched,period_ns,1.176
egress_sched,power_mw,163.844
egress_sched,setup_slack_ns,0.05229
egress_sched,synth_cells,2413
egress_sched,timed_endpoints,6439
egress_sched,wire_length_um,133977
sched_slice,bench_grant_rate_gps,3.4014
sched_slice,bench_pause_stop_cycles,5
sched_slice,bench_regrant_cycles,8
sched_slice,cell_area_um2,3257.2
sched_slice,core_area_um2,6508.6
sched_slice,die_area_um2,7225.47
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.014034
sched_slice,period_ns,1.176
sched_slice,power_mw,37.9208
sched_slice,setup_slack_ns,0.092061
sched_slice,synth_cells,20125
sched_slice,timed_endpoints,21637
sched_slice,wire_length_um,153021
