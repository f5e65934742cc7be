name,figure,value
lqm_slice,bench_acquire_grant_cycles,8
lqm_slice,bench_handoff_grant_cycles,8
lqm_slice,bench_single_lock_ops_per_kcycle,1000
lqm_slice,bench_spread_ops_per_kcycle,2000
lqm_slice,cell_area_um2,1190.11
lqm_slice,core_area_um2,5526.58
lqm_slice,die_area_um2,5697.57
lqm_slice,excepted_endpoints,8
lqm_slice,exceptions,4
lqm_slice,hold_slack_ns,0.010133
lqm_slice,max_delays_ns,1.806
lqm_slice,period_ns,1.111
lqm_slice,power_mw,45.9525
lqm_slice,setup_slack_ns,0.050627
lqm_slice,synth_cells,5982
lqm_slice,timed_endpoints,8078
lqm_slice,wire_length_um,62107.2
lqm_top,bench_acquire_grant_cycles,8
lqm_top,bench_handoff_grant_cycles,8
lqm_top,bench_single_lock_ops_per_kcycle,1000
lqm_top,bench_spread_ops_per_kcycle,2000
lqm_top,cell_area_um2,4060.72
lqm_top,core_area_um2,222230
lqm_top,die_area_um2,227577
lqm_top,excepted_endpoints,456
lqm_top,exceptions,12
lqm_top,hold_slack_ns,0.002022
lqm_top,max_delays_ns,33.333
lqm_top,period_ns,1.111
lqm_top,power_mw,372.394
lqm_top,setup_slack_ns,0.139979
lqm_top,synth_cells,16174
lqm_top,timed_endpoints,30568
lqm_top,wire_length_um,393211
lqm_top_eco,bench_acquire_grant_cycles,8
lqm_top_eco,bench_handoff_grant_cycles,8
lqm_top_eco,bench_single_lock_ops_per_kcycle,1000
lqm_top_eco,bench_spread_ops_per_kcycle,2000
lqm_top_eco,cell_area_um2,4062.06
lqm_top_eco,core_area_um2,222230
lqm_top_eco,die_area_um2,227577
lqm_top_eco,excepted_endpoints,456
lqm_top_eco,exceptions,12
lqm_top_eco,hold_slack_ns,0.002132
lqm_top_eco,max_delays_ns,33.333
lqm_top_eco,period_ns,1.111
lqm_top_eco,power_mw,372.448
lqm_top_eco,setup_slack_ns,0.043609
lqm_top_eco,synth_cells,16174
lqm_top_eco,timed_endpoints,30568
lqm_top_eco,wire_length_um,404872
lqm_top_fix,bench_acquire_grant_cycles,8
lqm_top_fix,bench_handoff_grant_cycles,8
lqm_top_fix,bench_single_lock_ops_per_kcycle,1000
lqm_top_fix,bench_spread_ops_per_kcycle,2000
lqm_top_fix,cell_area_um2,4062.06
lqm_top_fix,core_area_um2,222230
lqm_top_fix,die_area_um2,227577
lqm_top_fix,excepted_endpoints,456
lqm_top_fix,exceptions,12
lqm_top_fix,hold_slack_ns,0.002132
lqm_top_fix,max_delays_ns,33.333
lqm_top_fix,period_ns,1.111
lqm_top_fix,power_mw,372.449
lqm_top_fix,setup_slack_ns,0.043609
lqm_top_fix,synth_cells,16225
lqm_top_fix,timed_endpoints,30568
lqm_top_fix,wire_length_um,405085
