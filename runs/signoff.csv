name,figure,value
lqm_slice,bench_acquire_grant_cycles,8
lqm_slice,bench_handoff_grant_cycles,8
lqm_slice,bench_single_lock_ops_per_kcycle,1000
lqm_slice,bench_spread_ops_per_kcycle,2000
lqm_slice,cell_area_um2,1232.3
lqm_slice,core_area_um2,5526.58
lqm_slice,die_area_um2,5697.57
lqm_slice,excepted_endpoints,8
lqm_slice,exceptions,4
lqm_slice,hold_slack_ns,0.006507
lqm_slice,max_delays_ns,1.806
lqm_slice,period_ns,1.111
lqm_slice,power_mw,45.9586
lqm_slice,setup_slack_ns,0.062434
lqm_slice,synth_cells,5982
lqm_slice,timed_endpoints,8022
lqm_slice,wire_length_um,62415.2
