name,figure,value
gbdt_cluster,bench_batch_cycles,129
gbdt_cluster,cell_area_um2,3844.44
gbdt_cluster,core_area_um2,83538.6
gbdt_cluster,die_area_um2,83538.6
gbdt_cluster,excepted_endpoints,754
gbdt_cluster,exceptions,14
gbdt_cluster,hold_slack_ns,0.005046
gbdt_cluster,max_delays_ns,10.937
gbdt_cluster,multicycles,3
gbdt_cluster,period_ns,0.937
gbdt_cluster,power_mw,177.473
gbdt_cluster,setup_slack_ns,0.039083
gbdt_cluster,synth_cells,17363
gbdt_cluster,timed_endpoints,33580
gbdt_cluster,wire_length_um,248471
gbdt_cluster_eco,bench_batch_cycles,129
gbdt_cluster_eco,cell_area_um2,3844.44
gbdt_cluster_eco,core_area_um2,83538.6
gbdt_cluster_eco,die_area_um2,83538.6
gbdt_cluster_eco,excepted_endpoints,845
gbdt_cluster_eco,exceptions,17
gbdt_cluster_eco,hold_slack_ns,0.005046
gbdt_cluster_eco,max_delays_ns,10.909
gbdt_cluster_eco,multicycles,3
gbdt_cluster_eco,period_ns,0.909
gbdt_cluster_eco,power_mw,180.994
gbdt_cluster_eco,setup_slack_ns,0.011083
gbdt_cluster_eco,synth_cells,17363
gbdt_cluster_eco,timed_endpoints,33580
gbdt_cluster_eco,wire_length_um,248471
gbdt_partition,bench_batch_cycles,129
gbdt_partition,cell_area_um2,4071.93
gbdt_partition,core_area_um2,13969.5
gbdt_partition,die_area_um2,15040.6
gbdt_partition,excepted_endpoints,16
gbdt_partition,exceptions,6
gbdt_partition,hold_slack_ns,0.01284
gbdt_partition,multicycles,3
gbdt_partition,period_ns,0.937
gbdt_partition,power_mw,38.3786
gbdt_partition,setup_slack_ns,0.043853
gbdt_partition,synth_cells,21967
gbdt_partition,timed_endpoints,25390
gbdt_partition,wire_length_um,229329
gbdt_partition_eco,bench_batch_cycles,129
gbdt_partition_eco,cell_area_um2,4071.93
gbdt_partition_eco,core_area_um2,13969.5
gbdt_partition_eco,die_area_um2,15040.6
gbdt_partition_eco,excepted_endpoints,16
gbdt_partition_eco,exceptions,6
gbdt_partition_eco,hold_slack_ns,0.01284
gbdt_partition_eco,multicycles,3
gbdt_partition_eco,period_ns,0.909
gbdt_partition_eco,power_mw,39.1268
gbdt_partition_eco,setup_slack_ns,0.015853
gbdt_partition_eco,synth_cells,21967
gbdt_partition_eco,timed_endpoints,25390
gbdt_partition_eco,wire_length_um,229329
