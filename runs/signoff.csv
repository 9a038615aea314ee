name,figure,value
cluster_partition,bench_cycles,27123
cluster_partition,bench_cycles_per_word,16
cluster_partition,bench_latency_cycles,28
cluster_partition,cell_area_um2,3132.91
cluster_partition,core_area_um2,8833.56
cluster_partition,die_area_um2,9244.24
cluster_partition,excepted_endpoints,0
cluster_partition,exceptions,6
cluster_partition,hold_slack_ns,0.013647
cluster_partition,period_ns,0.8
cluster_partition,power_mw,16.2966
cluster_partition,setup_slack_ns,0.019443
cluster_partition,synth_cells,18411
cluster_partition,timed_endpoints,17976
cluster_partition,wire_length_um,136822
engine,bench_cycles,27123
engine,bench_cycles_per_word,16
engine,bench_latency_cycles,28
engine,cell_area_um2,1888.78
engine,core_area_um2,49456.6
engine,die_area_um2,49456.6
engine,excepted_endpoints,1605
engine,exceptions,23
engine,hold_slack_ns,0.010633
engine,max_delays_ns,0.8
engine,period_ns,0.8
engine,power_mw,76.0652
engine,setup_slack_ns,0.025176
engine,synth_cells,6702
engine,timed_endpoints,21369
engine,wire_length_um,145582
engine_eco,bench_cycles,24339
engine_eco,bench_cycles_per_word,16
engine_eco,bench_latency_cycles,28
engine_eco,cell_area_um2,1892.27
engine_eco,core_area_um2,49456.6
engine_eco,die_area_um2,49456.6
engine_eco,excepted_endpoints,1603
engine_eco,exceptions,23
engine_eco,hold_slack_ns,0.011373
engine_eco,max_delays_ns,0.941
engine_eco,period_ns,0.941
engine_eco,power_mw,68.9751
engine_eco,setup_slack_ns,0.031606
engine_eco,synth_cells,6829
engine_eco,timed_endpoints,21351
engine_eco,wire_length_um,150242
engine_latency,bench_cycles,24339
engine_latency,bench_cycles_per_word,16
engine_latency,bench_latency_cycles,28
engine_latency,cell_area_um2,1914
engine_latency,core_area_um2,54589.4
engine_latency,die_area_um2,54589.4
engine_latency,excepted_endpoints,1055
engine_latency,exceptions,17
engine_latency,hold_slack_ns,0.009563
engine_latency,max_delays_ns,0.941
engine_latency,period_ns,0.941
engine_latency,power_mw,125.528
engine_latency,setup_slack_ns,0.06106
engine_latency,synth_cells,6771
engine_latency,timed_endpoints,14068
engine_latency,wire_length_um,147543
