name,figure,value
cabac_cluster,bench_busy_end_ns,41203
cabac_cluster,bench_busy_start_ns,3468
cabac_cluster,bench_pixels_per_kcycle,3158
cabac_cluster,cell_area_um2,1783.66
cabac_cluster,core_area_um2,128543
cabac_cluster,die_area_um2,135210
cabac_cluster,excepted_endpoints,444
cabac_cluster,exceptions,10
cabac_cluster,hold_slack_ns,0.007477
cabac_cluster,max_delays_ns,11.005
cabac_cluster,period_ns,1.005
cabac_cluster,power_mw,331.257
cabac_cluster,setup_slack_ns,0.03824
cabac_cluster,synth_cells,5910
cabac_cluster,timed_endpoints,11198
cabac_cluster,wire_length_um,441581
cabac_cluster_1100,bench_busy_end_ns,37311
cabac_cluster_1100,bench_busy_start_ns,3143
cabac_cluster_1100,bench_pixels_per_kcycle,3158
cabac_cluster_1100,cell_area_um2,1817.13
cabac_cluster_1100,core_area_um2,128543
cabac_cluster_1100,die_area_um2,135210
cabac_cluster_1100,excepted_endpoints,444
cabac_cluster_1100,exceptions,10
cabac_cluster_1100,hold_slack_ns,0.012859
cabac_cluster_1100,max_delays_ns,10.909
cabac_cluster_1100,period_ns,0.909
cabac_cluster_1100,power_mw,365.978
cabac_cluster_1100,setup_slack_ns,0.025641
cabac_cluster_1100,synth_cells,6282
cabac_cluster_1100,timed_endpoints,11614
cabac_cluster_1100,wire_length_um,445378
cabac_cluster_eco,bench_busy_end_ns,41203
cabac_cluster_eco,bench_busy_start_ns,3468
cabac_cluster_eco,bench_pixels_per_kcycle,3158
cabac_cluster_eco,cell_area_um2,1879.36
cabac_cluster_eco,core_area_um2,128543
cabac_cluster_eco,die_area_um2,135210
cabac_cluster_eco,excepted_endpoints,444
cabac_cluster_eco,exceptions,10
cabac_cluster_eco,hold_slack_ns,0.006303
cabac_cluster_eco,max_delays_ns,11.005
cabac_cluster_eco,period_ns,1.005
cabac_cluster_eco,power_mw,331.417
cabac_cluster_eco,setup_slack_ns,0.036377
cabac_cluster_eco,synth_cells,6283
cabac_cluster_eco,timed_endpoints,11614
cabac_cluster_eco,wire_length_um,474568
cabac_partition,bench_busy_end_ns,114990
cabac_partition,bench_busy_start_ns,11078
cabac_partition,bench_pixels_per_kcycle,396
cabac_partition,cell_area_um2,5494.76
cabac_partition,core_area_um2,10850.6
cabac_partition,die_area_um2,11305.2
cabac_partition,excepted_endpoints,0
cabac_partition,exceptions,2
cabac_partition,hold_slack_ns,0.007157
cabac_partition,period_ns,1.005
cabac_partition,power_mw,40.8635
cabac_partition,setup_slack_ns,0.041239
cabac_partition,synth_cells,33468
cabac_partition,timed_endpoints,27258
cabac_partition,wire_length_um,231177
cabac_partition_1100,bench_busy_end_ns,104120
cabac_partition_1100,bench_busy_start_ns,10030
cabac_partition_1100,bench_pixels_per_kcycle,396
cabac_partition_1100,cell_area_um2,5526.27
cabac_partition_1100,core_area_um2,10850.6
cabac_partition_1100,die_area_um2,11305.2
cabac_partition_1100,excepted_endpoints,0
cabac_partition_1100,exceptions,2
cabac_partition_1100,hold_slack_ns,0.0081
cabac_partition_1100,period_ns,0.909
cabac_partition_1100,power_mw,45.1041
cabac_partition_1100,setup_slack_ns,0.032326
cabac_partition_1100,synth_cells,33427
cabac_partition_1100,timed_endpoints,27254
cabac_partition_1100,wire_length_um,226807
