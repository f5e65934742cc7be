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
lqm_slice_1ghz,bench_acquire_grant_cycles,8
lqm_slice_1ghz,bench_handoff_grant_cycles,8
lqm_slice_1ghz,bench_single_lock_ops_per_kcycle,1000
lqm_slice_1ghz,bench_spread_ops_per_kcycle,2000
lqm_slice_1ghz,cell_area_um2,1217.04
lqm_slice_1ghz,core_area_um2,5526.58
lqm_slice_1ghz,die_area_um2,5697.57
lqm_slice_1ghz,excepted_endpoints,8
lqm_slice_1ghz,exceptions,4
lqm_slice_1ghz,hold_slack_ns,0.007854
lqm_slice_1ghz,max_delays_ns,1.634
lqm_slice_1ghz,period_ns,1
lqm_slice_1ghz,power_mw,51.0256
lqm_slice_1ghz,setup_slack_ns,0.045075
lqm_slice_1ghz,synth_cells,6028
lqm_slice_1ghz,timed_endpoints,8078
lqm_slice_1ghz,wire_length_um,64866.9
lqm_top,bench_acquire_grant_cycles,8
lqm_top,bench_handoff_grant_cycles,8
lqm_top,bench_single_lock_ops_per_kcycle,1000
lqm_top,bench_spread_ops_per_kcycle,2000
lqm_top,cell_area_um2,4090.74
lqm_top,core_area_um2,222230
lqm_top,die_area_um2,227577
lqm_top,excepted_endpoints,456
lqm_top,exceptions,12
lqm_top,hold_slack_ns,0.007849
lqm_top,max_delays_ns,33.333
lqm_top,period_ns,1.111
lqm_top,power_mw,372.245
lqm_top,setup_slack_ns,0.096799
lqm_top,synth_cells,16146
lqm_top,timed_endpoints,30580
lqm_top,wire_length_um,399168
lqm_top_1ghz,bench_acquire_grant_cycles,8
lqm_top_1ghz,bench_handoff_grant_cycles,8
lqm_top_1ghz,bench_single_lock_ops_per_kcycle,1000
lqm_top_1ghz,bench_spread_ops_per_kcycle,2000
lqm_top_1ghz,cell_area_um2,4050.89
lqm_top_1ghz,core_area_um2,222230
lqm_top_1ghz,die_area_um2,227577
lqm_top_1ghz,excepted_endpoints,456
lqm_top_1ghz,exceptions,12
lqm_top_1ghz,hold_slack_ns,0.002691
lqm_top_1ghz,max_delays_ns,33
lqm_top_1ghz,period_ns,1
lqm_top_1ghz,power_mw,413.235
lqm_top_1ghz,setup_slack_ns,0.089394
lqm_top_1ghz,synth_cells,16103
lqm_top_1ghz,timed_endpoints,30580
lqm_top_1ghz,wire_length_um,383574
lqm_top_eco,bench_acquire_grant_cycles,8
lqm_top_eco,bench_handoff_grant_cycles,8
lqm_top_eco,bench_single_lock_ops_per_kcycle,1000
lqm_top_eco,bench_spread_ops_per_kcycle,2000
lqm_top_eco,cell_area_um2,4091.51
lqm_top_eco,core_area_um2,222230
lqm_top_eco,die_area_um2,227577
lqm_top_eco,excepted_endpoints,456
lqm_top_eco,exceptions,12
lqm_top_eco,hold_slack_ns,0.00824
lqm_top_eco,max_delays_ns,33.333
lqm_top_eco,period_ns,1.111
lqm_top_eco,power_mw,372.28
lqm_top_eco,setup_slack_ns,0.034801
lqm_top_eco,synth_cells,16146
lqm_top_eco,timed_endpoints,30580
lqm_top_eco,wire_length_um,408393
lqm_top_fix,bench_acquire_grant_cycles,8
lqm_top_fix,bench_handoff_grant_cycles,8
lqm_top_fix,bench_single_lock_ops_per_kcycle,1000
lqm_top_fix,bench_spread_ops_per_kcycle,2000
lqm_top_fix,cell_area_um2,4066.39
lqm_top_fix,core_area_um2,222230
lqm_top_fix,die_area_um2,227577
lqm_top_fix,excepted_endpoints,456
lqm_top_fix,exceptions,12
lqm_top_fix,hold_slack_ns,0.004043
lqm_top_fix,max_delays_ns,33.333
lqm_top_fix,period_ns,1.111
lqm_top_fix,power_mw,372.289
lqm_top_fix,setup_slack_ns,0.025959
lqm_top_fix,synth_cells,16143
lqm_top_fix,timed_endpoints,30580
lqm_top_fix,wire_length_um,398385
