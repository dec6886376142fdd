name,figure,value
wleq_cluster,bench_cycles,49673
wleq_cluster,bench_sustained_pairs_per_16_cycles,15
wleq_cluster,bench_uncontended_latency_cycles,18
wleq_cluster,cell_area_um2,2406.59
wleq_cluster,core_area_um2,54484.4
wleq_cluster,die_area_um2,55528.1
wleq_cluster,excepted_endpoints,56
wleq_cluster,exceptions,11
wleq_cluster,hold_slack_ns,0.007914
wleq_cluster,max_delays_ns,0.769
wleq_cluster,period_ns,0.769
wleq_cluster,power_mw,174.308
wleq_cluster,setup_slack_ns,0.014438
wleq_cluster,synth_cells,9060
wleq_cluster,timed_endpoints,14803
wleq_cluster,wire_length_um,226766
wleq_cluster-eco,bench_cycles,49673
wleq_cluster-eco,bench_sustained_pairs_per_16_cycles,15
wleq_cluster-eco,bench_uncontended_latency_cycles,18
wleq_cluster-eco,cell_area_um2,2406.59
wleq_cluster-eco,core_area_um2,54484.4
wleq_cluster-eco,die_area_um2,55528.1
wleq_cluster-eco,eco_cells_added_and_moved,0
wleq_cluster-eco,excepted_endpoints,56
wleq_cluster-eco,exceptions,11
wleq_cluster-eco,hold_slack_ns,0.007914
wleq_cluster-eco,max_delays_ns,0.769
wleq_cluster-eco,period_ns,0.769
wleq_cluster-eco,power_mw,174.474
wleq_cluster-eco,setup_slack_ns,0.01443
wleq_cluster-eco,synth_cells,9078
wleq_cluster-eco,timed_endpoints,14819
wleq_cluster-eco,wire_length_um,227180
wleq_lane,bench_cycles,49673
wleq_lane,bench_sustained_pairs_per_16_cycles,15
wleq_lane,cell_area_um2,3001.1
wleq_lane,core_area_um2,6949.88
wleq_lane,die_area_um2,7314.73
wleq_lane,excepted_endpoints,0
wleq_lane,exceptions,2
wleq_lane,hold_slack_ns,0.009198
wleq_lane,period_ns,0.769
wleq_lane,power_mw,28.9805
wleq_lane,setup_slack_ns,0.014639
wleq_lane,synth_cells,16199
wleq_lane,timed_endpoints,13490
wleq_lane,wire_length_um,101133
wleq_update,bench_cycles,49673
wleq_update,bench_sustained_pairs_per_16_cycles,15
wleq_update,cell_area_um2,3021.72
wleq_update,core_area_um2,7978.18
wleq_update,die_area_um2,8370.09
wleq_update,excepted_endpoints,0
wleq_update,exceptions,2
wleq_update,hold_slack_ns,0.00198
wleq_update,period_ns,0.769
wleq_update,power_mw,28.305
wleq_update,setup_slack_ns,0.000205
wleq_update,synth_cells,16587
wleq_update,timed_endpoints,14454
wleq_update,wire_length_um,104450
