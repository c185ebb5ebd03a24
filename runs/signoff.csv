name,figure,value
hunza_prf,bench_clusters,8
hunza_prf,bench_reads_per_cycle,16
hunza_prf,bench_renames_per_cycle,6
hunza_prf,bench_workload_end_ns,1341.3
hunza_prf,bench_workload_start_ns,229.3
hunza_prf,bench_writes_per_cycle,8
hunza_prf,cell_area_um2,4911.58
hunza_prf,core_area_um2,129667
hunza_prf,die_area_um2,129667
hunza_prf,excepted_endpoints,46
hunza_prf,exceptions,29
hunza_prf,hold_slack_ns,0.009056
hunza_prf,max_delays_ns,1.311
hunza_prf,period_ns,1.111
hunza_prf,power_mw,231.053
hunza_prf,read_rate_against_clusters,0
hunza_prf,setup_slack_ns,0.018044
hunza_prf,synth_cells,30521
hunza_prf,timed_endpoints,54120
hunza_prf,wire_length_um,596166
hunza_prf,write_rate_against_clusters,0
prf_cluster,bench_clusters,8
prf_cluster,bench_reads_per_cycle,16
prf_cluster,bench_renames_per_cycle,6
prf_cluster,bench_workload_end_ns,1341.3
prf_cluster,bench_workload_start_ns,229.3
prf_cluster,bench_writes_per_cycle,8
prf_cluster,cell_area_um2,2997.04
prf_cluster,core_area_um2,12157.2
prf_cluster,die_area_um2,12157.2
prf_cluster,excepted_endpoints,24124
prf_cluster,exceptions,46
prf_cluster,hold_slack_ns,0.007639
prf_cluster,max_delays_ns,89.472
prf_cluster,period_ns,1.111
prf_cluster,power_mw,27.3695
prf_cluster,setup_slack_ns,0.004208
prf_cluster,synth_cells,13129
prf_cluster,timed_endpoints,38778
prf_cluster,wire_length_um,396715
