name,figure,value
egress_sched,bench_grant_rate_gps,3.4014
egress_sched,bench_pause_stop_cycles,5
egress_sched,bench_regrant_cycles,8
egress_sched,cell_area_um2,878.926
egress_sched,core_area_um2,41008.5
egress_sched,die_area_um2,41008.5
egress_sched,excepted_endpoints,550
egress_sched,exceptions,15
egress_sched,hold_slack_ns,0.018601
egress_sched,max_delays_ns,1.176
egress_sched,period_ns,1.176
egress_sched,power_mw,78.3235
egress_sched,setup_slack_ns,0.055059
egress_sched,synth_cells,2436
egress_sched,timed_endpoints,6445
egress_sched,wire_length_um,121683
egress_sched_1ghz,bench_grant_rate_gps,4
egress_sched_1ghz,bench_pause_stop_cycles,5
egress_sched_1ghz,bench_regrant_cycles,8
egress_sched_1ghz,cell_area_um2,856.181
egress_sched_1ghz,core_area_um2,41008.5
egress_sched_1ghz,die_area_um2,41008.5
egress_sched_1ghz,excepted_endpoints,550
egress_sched_1ghz,exceptions,15
egress_sched_1ghz,hold_slack_ns,0.011865
egress_sched_1ghz,max_delays_ns,1
egress_sched_1ghz,period_ns,1
egress_sched_1ghz,power_mw,90.3823
egress_sched_1ghz,setup_slack_ns,0.040857
egress_sched_1ghz,synth_cells,2473
egress_sched_1ghz,timed_endpoints,6445
egress_sched_1ghz,wire_length_um,128581
egress_sched_eco,bench_grant_rate_gps,3.4014
egress_sched_eco,bench_pause_stop_cycles,5
egress_sched_eco,bench_regrant_cycles,8
egress_sched_eco,cell_area_um2,878.926
egress_sched_eco,core_area_um2,41008.5
egress_sched_eco,die_area_um2,41008.5
egress_sched_eco,excepted_endpoints,550
egress_sched_eco,exceptions,15
egress_sched_eco,hold_slack_ns,0.018597
egress_sched_eco,max_delays_ns,1.176
egress_sched_eco,period_ns,1.176
egress_sched_eco,power_mw,78.3273
egress_sched_eco,setup_slack_ns,0.055278
egress_sched_eco,synth_cells,2433
egress_sched_eco,timed_endpoints,6445
egress_sched_eco,wire_length_um,121718
egress_sched_q8,bench_grant_rate_gps,3.4014
egress_sched_q8,bench_pause_stop_cycles,5
egress_sched_q8,bench_regrant_cycles,8
egress_sched_q8,cell_area_um2,897.589
egress_sched_q8,core_area_um2,34277.7
egress_sched_q8,die_area_um2,34277.7
egress_sched_q8,excepted_endpoints,550
egress_sched_q8,exceptions,15
egress_sched_q8,hold_slack_ns,0.015891
egress_sched_q8,max_delays_ns,1.176
egress_sched_q8,period_ns,1.176
egress_sched_q8,power_mw,72.7411
egress_sched_q8,setup_slack_ns,0.064557
egress_sched_q8,synth_cells,2436
egress_sched_q8,timed_endpoints,6445
egress_sched_q8,wire_length_um,131274
egress_sched_r13,bench_grant_rate_gps,3.4014
egress_sched_r13,bench_pause_stop_cycles,5
egress_sched_r13,bench_regrant_cycles,8
egress_sched_r13,cell_area_um2,900.738
egress_sched_r13,core_area_um2,41008.5
egress_sched_r13,die_area_um2,41008.5
egress_sched_r13,excepted_endpoints,550
egress_sched_r13,exceptions,15
egress_sched_r13,hold_slack_ns,0.018775
egress_sched_r13,max_delays_ns,1.176
egress_sched_r13,period_ns,1.176
egress_sched_r13,power_mw,78.1464
egress_sched_r13,setup_slack_ns,0.06937
egress_sched_r13,synth_cells,2433
egress_sched_r13,timed_endpoints,6445
egress_sched_r13,wire_length_um,135130
egress_sched_r2,bench_even_ports_grants_per_cycle,1
egress_sched_r2,bench_grant_rate_gps,3.4014
egress_sched_r2,bench_pause_stop_cycles,5
egress_sched_r2,bench_regrant_cycles,8
egress_sched_r2,cell_area_um2,1019.29
egress_sched_r2,core_area_um2,47891.5
egress_sched_r2,die_area_um2,47891.5
egress_sched_r2,excepted_endpoints,550
egress_sched_r2,exceptions,15
egress_sched_r2,hold_slack_ns,0.01194
egress_sched_r2,max_delays_ns,1.176
egress_sched_r2,period_ns,1.176
egress_sched_r2,power_mw,74.3912
egress_sched_r2,setup_slack_ns,0.041403
egress_sched_r2,synth_cells,2441
egress_sched_r2,timed_endpoints,6445
egress_sched_r2,wire_length_um,169405
sched_slice,bench_grant_rate_gps,3.4014
sched_slice,bench_pause_stop_cycles,5
sched_slice,bench_regrant_cycles,8
sched_slice,cell_area_um2,3343.14
sched_slice,core_area_um2,6508.6
sched_slice,die_area_um2,7225.47
sched_slice,excepted_endpoints,0
sched_slice,exceptions,1
sched_slice,hold_slack_ns,0.013877
sched_slice,period_ns,1.176
sched_slice,power_mw,17.6954
sched_slice,setup_slack_ns,0.043908
sched_slice,synth_cells,20187
sched_slice,timed_endpoints,21672
sched_slice,wire_length_um,150381
sched_slice_1ghz,bench_grant_rate_gps,4
sched_slice_1ghz,bench_pause_stop_cycles,5
sched_slice_1ghz,bench_regrant_cycles,8
sched_slice_1ghz,cell_area_um2,3419.91
sched_slice_1ghz,core_area_um2,6508.6
sched_slice_1ghz,die_area_um2,7225.47
sched_slice_1ghz,excepted_endpoints,0
sched_slice_1ghz,exceptions,1
sched_slice_1ghz,hold_slack_ns,0.013399
sched_slice_1ghz,period_ns,1
sched_slice_1ghz,power_mw,20.3943
sched_slice_1ghz,setup_slack_ns,0.024646
sched_slice_1ghz,synth_cells,20657
sched_slice_1ghz,timed_endpoints,22312
sched_slice_1ghz,wire_length_um,160979
sched_slice_eco,bench_grant_rate_gps,3.4014
sched_slice_eco,bench_pause_stop_cycles,5
sched_slice_eco,bench_regrant_cycles,8
sched_slice_eco,cell_area_um2,3343.14
sched_slice_eco,core_area_um2,6508.6
sched_slice_eco,die_area_um2,7225.47
sched_slice_eco,excepted_endpoints,0
sched_slice_eco,exceptions,1
sched_slice_eco,hold_slack_ns,0.013877
sched_slice_eco,period_ns,1.176
sched_slice_eco,power_mw,17.6963
sched_slice_eco,setup_slack_ns,0.040195
sched_slice_eco,synth_cells,20260
sched_slice_eco,timed_endpoints,21672
sched_slice_eco,wire_length_um,150970
sched_slice_q8,bench_grant_rate_gps,3.4014
sched_slice_q8,bench_pause_stop_cycles,5
sched_slice_q8,bench_regrant_cycles,8
sched_slice_q8,cell_area_um2,2503.25
sched_slice_q8,core_area_um2,5075.71
sched_slice_q8,die_area_um2,5710.46
sched_slice_q8,excepted_endpoints,0
sched_slice_q8,exceptions,1
sched_slice_q8,hold_slack_ns,0.012457
sched_slice_q8,period_ns,1.176
sched_slice_q8,power_mw,16.2952
sched_slice_q8,setup_slack_ns,0.064289
sched_slice_q8,synth_cells,14441
sched_slice_q8,timed_endpoints,16856
sched_slice_q8,wire_length_um,106413
sched_slice_r13,bench_grant_rate_gps,3.4014
sched_slice_r13,bench_pause_stop_cycles,5
sched_slice_r13,bench_regrant_cycles,8
sched_slice_r13,cell_area_um2,3387.56
sched_slice_r13,core_area_um2,6508.6
sched_slice_r13,die_area_um2,7225.47
sched_slice_r13,excepted_endpoints,0
sched_slice_r13,exceptions,1
sched_slice_r13,hold_slack_ns,0.011453
sched_slice_r13,period_ns,1.176
sched_slice_r13,power_mw,17.6461
sched_slice_r13,setup_slack_ns,0.054766
sched_slice_r13,synth_cells,20375
sched_slice_r13,timed_endpoints,22312
sched_slice_r13,wire_length_um,160140
sched_slice_r2,bench_even_ports_grants_per_cycle,1
sched_slice_r2,bench_grant_rate_gps,3.4014
sched_slice_r2,bench_pause_stop_cycles,5
sched_slice_r2,bench_regrant_cycles,8
sched_slice_r2,cell_area_um2,4341.24
sched_slice_r2,core_area_um2,7951.76
sched_slice_r2,die_area_um2,8750.51
sched_slice_r2,excepted_endpoints,0
sched_slice_r2,exceptions,1
sched_slice_r2,hold_slack_ns,0.003383
sched_slice_r2,period_ns,1.176
sched_slice_r2,power_mw,16.709
sched_slice_r2,setup_slack_ns,0.051292
sched_slice_r2,synth_cells,23995
sched_slice_r2,timed_endpoints,31305
sched_slice_r2,wire_length_um,189369
