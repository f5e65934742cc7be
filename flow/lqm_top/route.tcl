# lqm_top routing: global route, repair, antennas, detailed route to M7, fill
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 5_cts
set ::clock_tree_built 1
load_timing

set_routing_layers -signal M2-M7 -clock M4-M7

# The gcells at the notch corner, where the elbow's wiring turns into both
# corridors, are over-full by the global router's estimate even with the
# whole of their tracks, and any reserve overflows them. The top is 8% full
# elsewhere and the detailed router closes the corner, so no reserve is kept.
set_global_routing_layer_adjustment M2-M7 0.0
tee -variable global_route_log [list global_route -verbose -congestion_report_file $reports_dir/6_congestion.rpt]
set overflow [global_route_overflow $global_route_log]
if {$overflow != 0} {
  error "route: global route leaves $overflow tracks of overflow"
}

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental

repair_antennas
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports_dir/6_route_drc.rpt -verbose 1

# Fill cells have no metal but the rails, so they go in after routing. Decap
# cells would break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $results_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
report_stage 6_final
report_clock_tree 6_final
report_routing 6_final $overflow $reports_dir/6_route_drc.rpt
