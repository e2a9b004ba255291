name,figure,value
ipr,bench_cycles,13441
ipr,bench_loop_cycles,11
ipr,bench_samples_per_kcycle,1925
ipr,cell_area_um2,20173.8
ipr,core_area_um2,65734.7
ipr,die_area_um2,66870.1
ipr,excepted_endpoints,1535
ipr,exceptions,20
ipr,hold_slack_ns,0.004206
ipr,max_delays_ns,1.25
ipr,period_ns,1.25
ipr,power_mw,68.8422
ipr,setup_slack_ns,0.040858
ipr,synth_cells,116658
ipr,timed_endpoints,88908
ipr,wire_length_um,1.2151e+06
ipr_base,bench_cycles,13441
ipr_base,bench_loop_cycles,11
ipr_base,bench_samples_per_kcycle,1925
ipr_base,cell_area_um2,20213.2
ipr_base,core_area_um2,65734.7
ipr_base,die_area_um2,66870.1
ipr_base,excepted_endpoints,1547
ipr_base,exceptions,20
ipr_base,hold_slack_ns,0.004404
ipr_base,max_delays_ns,1.25
ipr_base,period_ns,1.25
ipr_base,power_mw,69.0477
ipr_base,setup_slack_ns,0.057125
ipr_base,synth_cells,116110
ipr_base,timed_endpoints,88908
ipr_base,wire_length_um,1.22604e+06
