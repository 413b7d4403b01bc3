name,figure,value
cabac_cluster,bench_busy_end_ns,41129
cabac_cluster,bench_busy_start_ns,3181
cabac_cluster,bench_pixels_per_kcycle,3157
cabac_cluster,cell_area_um2,1899.96
cabac_cluster,core_area_um2,128272
cabac_cluster,die_area_um2,134930
cabac_cluster,excepted_endpoints,440
cabac_cluster,exceptions,10
cabac_cluster,hold_slack_ns,0.01301
cabac_cluster,max_delays_ns,11.005
cabac_cluster,period_ns,1.005
cabac_cluster,power_mw,293.372
cabac_cluster,setup_slack_ns,0.029442
cabac_cluster,synth_cells,6252
cabac_cluster,timed_endpoints,11602
cabac_cluster,wire_length_um,459797
cabac_cluster_1100,bench_busy_end_ns,37244
cabac_cluster_1100,bench_busy_start_ns,2883
cabac_cluster_1100,bench_pixels_per_kcycle,3157
cabac_cluster_1100,cell_area_um2,1816.2
cabac_cluster_1100,core_area_um2,128272
cabac_cluster_1100,die_area_um2,134930
cabac_cluster_1100,excepted_endpoints,440
cabac_cluster_1100,exceptions,10
cabac_cluster_1100,hold_slack_ns,0.013015
cabac_cluster_1100,max_delays_ns,10.909
cabac_cluster_1100,period_ns,0.909
cabac_cluster_1100,power_mw,323.576
cabac_cluster_1100,setup_slack_ns,0.021365
cabac_cluster_1100,synth_cells,6261
cabac_cluster_1100,timed_endpoints,11602
cabac_cluster_1100,wire_length_um,445133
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
cabac_partition,cell_area_um2,5558.9
cabac_partition,core_area_um2,10828
cabac_partition,die_area_um2,11282.2
cabac_partition,excepted_endpoints,0
cabac_partition,exceptions,2
cabac_partition,hold_slack_ns,0.009029
cabac_partition,period_ns,1.005
cabac_partition,power_mw,36.0963
cabac_partition,setup_slack_ns,0.110468
cabac_partition,synth_cells,29245
cabac_partition,timed_endpoints,32040
cabac_partition,wire_length_um,233684
cabac_partition_1100,bench_busy_end_ns,104120
cabac_partition_1100,bench_busy_start_ns,10030
cabac_partition_1100,bench_pixels_per_kcycle,396
cabac_partition_1100,cell_area_um2,5545.5
cabac_partition_1100,core_area_um2,10828
cabac_partition_1100,die_area_um2,11282.2
cabac_partition_1100,excepted_endpoints,0
cabac_partition_1100,exceptions,2
cabac_partition_1100,hold_slack_ns,0.001486
cabac_partition_1100,period_ns,0.909
cabac_partition_1100,power_mw,39.8097
cabac_partition_1100,setup_slack_ns,0.043647
cabac_partition_1100,synth_cells,29246
cabac_partition_1100,timed_endpoints,32040
cabac_partition_1100,wire_length_um,233819
