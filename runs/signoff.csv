name,figure,value
wleq_cluster,bench_cycles,49673
wleq_cluster,bench_sustained_pairs_per_16_cycles,15
wleq_cluster,bench_uncontended_latency_cycles,18
wleq_cluster,cell_area_um2,2402.23
wleq_cluster,core_area_um2,54484.4
wleq_cluster,die_area_um2,55528.1
wleq_cluster,excepted_endpoints,56
wleq_cluster,exceptions,11
wleq_cluster,hold_slack_ns,0.007712
wleq_cluster,max_delays_ns,0.833
wleq_cluster,period_ns,0.833
wleq_cluster,power_mw,166.08
wleq_cluster,setup_slack_ns,0.015045
wleq_cluster,synth_cells,8941
wleq_cluster,timed_endpoints,14803
wleq_cluster,wire_length_um,221970
wleq_cluster-eco,bench_cycles,49673
wleq_cluster-eco,bench_sustained_pairs_per_16_cycles,15
wleq_cluster-eco,bench_uncontended_latency_cycles,18
wleq_cluster-eco,cell_area_um2,2402.23
wleq_cluster-eco,core_area_um2,54484.4
wleq_cluster-eco,die_area_um2,55528.1
wleq_cluster-eco,eco_cells_added_and_moved,0
wleq_cluster-eco,excepted_endpoints,56
wleq_cluster-eco,exceptions,11
wleq_cluster-eco,hold_slack_ns,0.007712
wleq_cluster-eco,max_delays_ns,0.833
wleq_cluster-eco,period_ns,0.833
wleq_cluster-eco,power_mw,166.228
wleq_cluster-eco,setup_slack_ns,0.015045
wleq_cluster-eco,synth_cells,8964
wleq_cluster-eco,timed_endpoints,14819
wleq_cluster-eco,wire_length_um,222363
wleq_lane,bench_cycles,49673
wleq_lane,bench_sustained_pairs_per_16_cycles,15
wleq_lane,cell_area_um2,2941.73
wleq_lane,core_area_um2,6949.88
wleq_lane,die_area_um2,7314.73
wleq_lane,excepted_endpoints,0
wleq_lane,exceptions,2
wleq_lane,hold_slack_ns,0.010138
wleq_lane,period_ns,0.833
wleq_lane,power_mw,27.6015
wleq_lane,setup_slack_ns,0.020979
wleq_lane,synth_cells,15781
wleq_lane,timed_endpoints,13490
wleq_lane,wire_length_um,99792.2
wleq_update,bench_cycles,49673
wleq_update,bench_sustained_pairs_per_16_cycles,15
wleq_update,cell_area_um2,3036.23
wleq_update,core_area_um2,7978.18
wleq_update,die_area_um2,8370.09
wleq_update,excepted_endpoints,0
wleq_update,exceptions,2
wleq_update,hold_slack_ns,0.011735
wleq_update,period_ns,0.833
wleq_update,power_mw,27.4543
wleq_update,setup_slack_ns,0.003464
wleq_update,synth_cells,16134
wleq_update,timed_endpoints,14454
wleq_update,wire_length_um,104838
