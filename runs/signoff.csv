name,figure,value
cdr_partition,bench_cycles,13637
cdr_partition,bench_lock_seeds,6
cdr_partition,bench_lock_seeds_failed,0
cdr_partition,bench_uplink_beats_per_kcycle,600
cdr_partition,bench_window_end_ns,45914
cdr_partition,bench_window_start_ns,10214
cdr_partition,cell_area_um2,299733
cdr_partition,core_area_um2,1.14002e+06
cdr_partition,die_area_um2,1.15835e+06
cdr_partition,excepted_endpoints,0
cdr_partition,exceptions,4
cdr_partition,hold_slack_ns,0.040421
cdr_partition,period_ns,7.14
cdr_partition,power_mw,32.1227
cdr_partition,setup_slack_ns,0.876362
cdr_partition,synth_cells,13303
cdr_partition,timed_endpoints,13468
cdr_partition,wire_length_um,666451
cdr_top,bench_cycles,13637
cdr_top,bench_lock_seeds,6
cdr_top,bench_lock_seeds_failed,0
cdr_top,bench_uplink_beats_per_kcycle,600
cdr_top,bench_window_end_ns,45914
cdr_top,bench_window_start_ns,10214
cdr_top,cell_area_um2,634877
cdr_top,core_area_um2,6.37974e+06
cdr_top,die_area_um2,6.48959e+06
cdr_top,excepted_endpoints,408
cdr_top,exceptions,14
cdr_top,hold_slack_ns,0.050899
cdr_top,max_delays_ns,7.14
cdr_top,period_ns,7.14
cdr_top,power_mw,172.487
cdr_top,setup_slack_ns,0.161849
cdr_top,synth_cells,31589
cdr_top,timed_endpoints,27804
cdr_top,wire_length_um,2.5392e+06
