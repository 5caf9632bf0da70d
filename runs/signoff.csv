name,figure,value
roskilde_nsc,bench_burst_delivery_busy_cycles,5722
roskilde_nsc,bench_burst_end_ns,381840
roskilde_nsc,bench_burst_integrate_cycles,2048
roskilde_nsc,bench_burst_start_ns,322420
roskilde_nsc,bench_burst_step_cycles,5942
roskilde_nsc,bench_crossing_latency_cycles,13
roskilde_nsc,bench_cycles_per_event,0.7226
roskilde_nsc,bench_cycles_per_update,2
roskilde_nsc,bench_delivery_busy_share,0.535
roskilde_nsc,bench_multipliers_per_lane,1
roskilde_nsc,cell_area_um2,2.08249e+06
roskilde_nsc,core_area_um2,7.96678e+06
roskilde_nsc,die_area_um2,1.26062e+07
roskilde_nsc,excepted_endpoints,1988
roskilde_nsc,exceptions,14
roskilde_nsc,hold_slack_ns,-1.58653
roskilde_nsc,max_delays_ns,10
roskilde_nsc,period_ns,10
roskilde_nsc,power_mw,103.004
roskilde_nsc,setup_slack_ns,-1.45248
roskilde_nsc,synth_cells,194392
roskilde_nsc,timed_endpoints,121492
roskilde_nsc,update_cycles_times_multipliers,2
roskilde_nsc,wire_length_um,1.08336e+07
