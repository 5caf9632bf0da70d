name,figure,value
roskilde_nsc,bench_alternating_burst_step_cycles,15628
roskilde_nsc,bench_alternating_step_cycles,7945
roskilde_nsc,bench_bist_cycles,20493
roskilde_nsc,bench_burst_delivery_busy_cycles,5722
roskilde_nsc,bench_burst_end_ns,381870
roskilde_nsc,bench_burst_integrate_cycles,2048
roskilde_nsc,bench_burst_start_ns,322450
roskilde_nsc,bench_burst_step_cycles,5942
roskilde_nsc,bench_crossing_latency_cycles,13
roskilde_nsc,bench_cycles_per_event,0.7226
roskilde_nsc,bench_cycles_per_update,2
roskilde_nsc,bench_delivery_busy_share,0.535
roskilde_nsc,bench_multipliers_per_lane,1
roskilde_nsc,cell_area_um2,2.23339e+06
roskilde_nsc,core_area_um2,8.32505e+06
roskilde_nsc,die_area_um2,1.30595e+07
roskilde_nsc,excepted_endpoints,2260
roskilde_nsc,exceptions,14
roskilde_nsc,hold_slack_ns,-0.086882
roskilde_nsc,max_delays_ns,10
roskilde_nsc,period_ns,10
roskilde_nsc,power_mw,110.443
roskilde_nsc,setup_slack_ns,-0.684333
roskilde_nsc,synth_cells,195004
roskilde_nsc,timed_endpoints,126272
roskilde_nsc,update_cycles_times_multipliers,2
roskilde_nsc,wire_length_um,1.07952e+07
