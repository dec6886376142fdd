name,figure,value
wleq_lane,bench_cycles,49671
wleq_lane,bench_sustained_pairs_per_16_cycles,15
wleq_lane,cell_area_um2,2906.44
wleq_lane,core_area_um2,6949.88
wleq_lane,die_area_um2,7314.73
wleq_lane,excepted_endpoints,0
wleq_lane,exceptions,2
wleq_lane,hold_slack_ns,0.006068
wleq_lane,period_ns,0.943
wleq_lane,power_mw,43.218
wleq_lane,setup_slack_ns,0.024685
wleq_lane,synth_cells,15317
wleq_lane,timed_endpoints,13474
wleq_lane,wire_length_um,98651.1
wleq_update,bench_cycles,49671
wleq_update,bench_sustained_pairs_per_16_cycles,15
wleq_update,cell_area_um2,2955.38
wleq_update,core_area_um2,7978.18
wleq_update,die_area_um2,8370.09
wleq_update,excepted_endpoints,0
wleq_update,exceptions,2
wleq_update,hold_slack_ns,0.010792
wleq_update,period_ns,0.943
wleq_update,power_mw,49.2292
wleq_update,setup_slack_ns,0.024841
wleq_update,synth_cells,15475
wleq_update,timed_endpoints,14418
wleq_update,wire_length_um,100325
