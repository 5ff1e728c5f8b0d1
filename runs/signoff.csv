name,figure,value
egress_sched,bench_grant_rate_gps,3.4014
egress_sched,bench_pause_stop_cycles,5
egress_sched,bench_regrant_cycles,8
egress_sched,cell_area_um2,878.226
egress_sched,core_area_um2,41008.5
egress_sched,die_area_um2,41008.5
egress_sched,excepted_endpoints,550
egress_sched,exceptions,15
egress_sched,hold_slack_ns,0.008746
egress_sched,max_delays_ns,1.176
egress_sched,period_ns,1.176
egress_sched,power_mw,78.4242
egress_sched,setup_slack_ns,0.07529
egress_sched,synth_cells,2418
egress_sched,timed_endpoints,6445
egress_sched,wire_length_um,136211
sched_slice,bench_grant_rate_gps,3.4014
sched_slice,bench_pause_stop_cycles,5
sched_slice,bench_regrant_cycles,8
sched_slice,cell_area_um2,3288.3
sched_slice,core_area_um2,6508.6
sched_slice,die_area_um2,7225.47
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.013636
sched_slice,period_ns,1.176
sched_slice,power_mw,17.6973
sched_slice,setup_slack_ns,0.073267
sched_slice,synth_cells,20187
sched_slice,timed_endpoints,21672
sched_slice,wire_length_um,150229
