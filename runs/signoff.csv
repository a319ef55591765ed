name,figure,value
rtu_node_cache,bench_cycles,13085
rtu_node_cache,bench_latency_fill_to_done,35
rtu_node_cache,bench_latency_fill_to_leaf,34
rtu_node_cache,bench_latency_ray_to_done_far,35
rtu_node_cache,bench_latency_ray_to_done_near,34
rtu_node_cache,bench_latency_ray_to_leaf_far,34
rtu_node_cache,bench_latency_ray_to_leaf_near,33
rtu_node_cache,bench_latency_ray_to_miss_far,13
rtu_node_cache,bench_latency_ray_to_miss_near,12
rtu_node_cache,bench_latency_update_to_done,14
rtu_node_cache,bench_visit_rate_pct,96.4
rtu_node_cache,cell_area_um2,7310.95
rtu_node_cache,core_area_um2,37432.7
rtu_node_cache,die_area_um2,38401.4
rtu_node_cache,excepted_endpoints,0
rtu_node_cache,exceptions,2
rtu_node_cache,hold_slack_ns,0.001604
rtu_node_cache,period_ns,1
rtu_node_cache,power_mw,73.1098
rtu_node_cache,setup_slack_ns,0.001749
rtu_node_cache,synth_cells,38018
rtu_node_cache,timed_endpoints,42418
rtu_node_cache,wire_length_um,835277
rtu_slice,bench_cycles,13980
rtu_slice,bench_latency_fill_to_done,35
rtu_slice,bench_latency_fill_to_leaf,34
rtu_slice,bench_latency_ray_to_done_far,35
rtu_slice,bench_latency_ray_to_done_near,34
rtu_slice,bench_latency_ray_to_leaf_far,34
rtu_slice,bench_latency_ray_to_leaf_near,33
rtu_slice,bench_latency_ray_to_miss_far,13
rtu_slice,bench_latency_ray_to_miss_near,12
rtu_slice,bench_latency_update_to_done,14
rtu_slice,bench_visit_rate_pct,96.3
rtu_slice,cell_area_um2,14941.9
rtu_slice,core_area_um2,30275.3
rtu_slice,die_area_um2,31084.8
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.00534
rtu_slice,period_ns,1
rtu_slice,power_mw,59.3914
rtu_slice,setup_slack_ns,0.018351
rtu_slice,synth_cells,92261
rtu_slice,timed_endpoints,69620
rtu_slice,wire_length_um,604323
rtu_top,bench_cycles,12315
rtu_top,bench_latency_fill_to_done,35
rtu_top,bench_latency_fill_to_leaf,34
rtu_top,bench_latency_ray_to_done,34
rtu_top,bench_latency_ray_to_leaf,33
rtu_top,bench_latency_ray_to_miss,12
rtu_top,bench_latency_update_to_done,14
rtu_top,bench_visit_rate_pct,96.4
rtu_top,cell_area_um2,4697.54
rtu_top,core_area_um2,218762
rtu_top,die_area_um2,220843
rtu_top,excepted_endpoints,316
rtu_top,exceptions,10
rtu_top,hold_slack_ns,-0.022216
rtu_top,max_delays_ns,1
rtu_top,period_ns,1
rtu_top,power_mw,322.725
rtu_top,setup_slack_ns,-0.313223
rtu_top,synth_cells,13277
rtu_top,timed_endpoints,26788
rtu_top,wire_length_um,948591
