name,figure,value
cluster_partition,bench_cycles,24339
cluster_partition,bench_cycles_per_word,16
cluster_partition,bench_latency_cycles,28
cluster_partition,cell_area_um2,2987.08
cluster_partition,core_area_um2,8833.56
cluster_partition,die_area_um2,9244.24
cluster_partition,excepted_endpoints,0
cluster_partition,exceptions,6
cluster_partition,hold_slack_ns,0.00852
cluster_partition,period_ns,0.941
cluster_partition,power_mw,14.6012
cluster_partition,setup_slack_ns,0.0265
cluster_partition,synth_cells,17609
cluster_partition,timed_endpoints,17904
cluster_partition,wire_length_um,131463
engine,bench_cycles,24339
engine,bench_cycles_per_word,16
engine,bench_latency_cycles,28
engine,cell_area_um2,1877.54
engine,core_area_um2,49456.6
engine,die_area_um2,49456.6
engine,excepted_endpoints,1597
engine,exceptions,23
engine,hold_slack_ns,0.010128
engine,max_delays_ns,0.941
engine,period_ns,0.941
engine,power_mw,68.5751
engine,setup_slack_ns,0.02544
engine,synth_cells,6766
engine,timed_endpoints,21258
engine,wire_length_um,147454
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
