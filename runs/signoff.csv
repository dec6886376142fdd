name,figure,value
wleq_cluster,bench_cycles,49673
wleq_cluster,bench_sustained_pairs_per_16_cycles,15
wleq_cluster,bench_uncontended_latency_cycles,18
wleq_cluster,cell_area_um2,2397.89
wleq_cluster,core_area_um2,54484.4
wleq_cluster,die_area_um2,55528.1
wleq_cluster,excepted_endpoints,56
wleq_cluster,exceptions,11
wleq_cluster,hold_slack_ns,0.011526
wleq_cluster,max_delays_ns,0.943
wleq_cluster,period_ns,0.943
wleq_cluster,power_mw,246.994
wleq_cluster,setup_slack_ns,0.037199
wleq_cluster,synth_cells,8976
wleq_cluster,timed_endpoints,14803
wleq_cluster,wire_length_um,224104
wleq_cluster-eco,bench_cycles,49673
wleq_cluster-eco,bench_sustained_pairs_per_16_cycles,15
wleq_cluster-eco,bench_uncontended_latency_cycles,18
wleq_cluster-eco,cell_area_um2,2397.89
wleq_cluster-eco,core_area_um2,54484.4
wleq_cluster-eco,die_area_um2,55528.1
wleq_cluster-eco,eco_cells_added_and_moved,0
wleq_cluster-eco,excepted_endpoints,56
wleq_cluster-eco,exceptions,11
wleq_cluster-eco,hold_slack_ns,0.011526
wleq_cluster-eco,max_delays_ns,0.943
wleq_cluster-eco,period_ns,0.943
wleq_cluster-eco,power_mw,247.126
wleq_cluster-eco,setup_slack_ns,0.03721
wleq_cluster-eco,synth_cells,8934
wleq_cluster-eco,timed_endpoints,14819
wleq_cluster-eco,wire_length_um,224465
wleq_lane,bench_cycles,49673
wleq_lane,bench_sustained_pairs_per_16_cycles,15
wleq_lane,cell_area_um2,2906.44
wleq_lane,core_area_um2,6949.88
wleq_lane,die_area_um2,7314.73
wleq_lane,excepted_endpoints,0
wleq_lane,exceptions,2
wleq_lane,hold_slack_ns,0.006068
wleq_lane,period_ns,0.943
wleq_lane,power_mw,43.062
wleq_lane,setup_slack_ns,0.024685
wleq_lane,synth_cells,15317
wleq_lane,timed_endpoints,13474
wleq_lane,wire_length_um,98651.1
wleq_update,bench_cycles,49673
wleq_update,bench_sustained_pairs_per_16_cycles,15
wleq_update,cell_area_um2,2958.27
wleq_update,core_area_um2,7978.18
wleq_update,die_area_um2,8370.09
wleq_update,excepted_endpoints,0
wleq_update,exceptions,2
wleq_update,hold_slack_ns,0.014327
wleq_update,period_ns,0.943
wleq_update,power_mw,49.1318
wleq_update,setup_slack_ns,0.028
wleq_update,synth_cells,15533
wleq_update,timed_endpoints,14434
wleq_update,wire_length_um,100663
