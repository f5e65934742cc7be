# lqm_top routing: global route, repair, antennas, detailed route to M7, fill
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/stages.tcl

load_stage 5_cts
set ::clock_tree_built 1
load_timing

set_routing_layers -signal M2-M7 -clock M4-M7

# The gcells at the notch corner, where the elbow's wiring turns into both
# corridors, are over-full by the global router's estimate even with the
# whole of their tracks, and any reserve overflows them. The top is 8% full
# elsewhere and the detailed router closes the corner, so no reserve is kept.
set_global_routing_layer_adjustment M2-M7 0.0
set overflow [route_globally]
repair_on_global_routes

route_in_detail M7
finish_routed_stage $overflow
