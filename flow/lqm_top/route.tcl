# lqm_top routing: global route, repair, antennas, detailed route to M7, fill
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/stages.tcl

load_stage 5_cts
set ::clock_tree_built 1
load_timing
# The kit's delay cells are barred with the rest of its xp cells, but they
# give hold repair several times a BUFx2's delay for their area, as in the
# clock tree step once the tree stands.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]

set_routing_layers -signal M2-M7 -clock M4-M7

# Sign-off extracts the wires on its own, a few percent apart from the
# router's estimate, against the cells' 320 ps slew limit, so repair here
# aims at 300 ps.
set_max_transition 300 [current_design]

# The gcells at the notch corner, where the elbow's wiring turns into both
# corridors, are over-full by the global router's estimate even with the
# whole of their tracks, and any reserve overflows them. The top is 8% full
# elsewhere and the detailed router closes the corner, so no reserve is kept.
set_global_routing_layer_adjustment M2-M7 0.0
route_globally
# The hold margin just under zero takes only real misses, as after the tree.
repair_on_global_routes -0.01

route_in_detail M7

# Port delays count from the register clock pin nearest the mean arrival,
# which was picked on estimated wires. Sign-off picks it on extracted ones,
# where an APB input missed hold by 1.4 ps, so the constraints are read again
# on the extracted wires and hold is repaired once more against them. The
# nets that change are routed again. Hold gets 2 ps beyond the constraints'
# uncertainty, since sign-off once read that APB input 1.4 ps short of the
# router's figure.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
# The timer takes extracted wires only from a SPEF file.
write_spef $::results_dir/6_route.spef
read_spef $::results_dir/6_route.spef
read_sdc $::sdc_file
set_max_transition 300 [current_design]
set routed_hold_margin 2
set routed_top_layer M7
set places [placement_snapshot]
run_step routed_repair {
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_timing -hold -hold_margin $::routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::routed_top_layer
}
check_moves "6_route routed" $places

# The last hold repair and the fill follow on OpenROAD's extraction of these
# wires (flow/common/hold.tcl).
save_stage 6_routed
