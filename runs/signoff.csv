name,figure,value
jps_cluster,bench_retire_pct,97.3
jps_cluster,cell_area_um2,1346.67
jps_cluster,core_area_um2,98898.6
jps_cluster,die_area_um2,99018.7
jps_cluster,excepted_endpoints,80
jps_cluster,exceptions,11
jps_cluster,hold_slack_ns,0.007102
jps_cluster,max_delays_ns,16.25
jps_cluster,period_ns,1.25
jps_cluster,power_mw,341.282
jps_cluster,setup_slack_ns,0.068479
jps_cluster,synth_cells,4384
jps_cluster,timed_endpoints,15314
jps_cluster,wire_length_um,93782.7
jps_engine,bench_retire_pct,97.3
jps_engine,cell_area_um2,4205.91
jps_engine,core_area_um2,10035.7
jps_engine,die_area_um2,10701
jps_engine,excepted_endpoints,0
jps_engine,exceptions,1
jps_engine,hold_slack_ns,0.003476
jps_engine,period_ns,1.25
jps_engine,power_mw,42.5868
jps_engine,setup_slack_ns,0.010151
jps_engine,synth_cells,29101
jps_engine,timed_endpoints,22059
jps_engine,wire_length_um,171200
