# lqm_top clock trees, then setup repair at SS and hold repair at FF
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 4_place
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The builder balances each slice's clock pin against the insertion delay in
# the slice's timing view, so the slices' flops line up with the top's. The
# cells can stand only in the elbow, the corridors and the APB corner, so the
# trunk runs from the elbow up and along the corridors.
set clock_skew_limit 50
estimate_parasitics -placement
run_step clock_tree clock_tree_synthesis

set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_all

legalize

estimate_parasitics -placement
report_stage 5_cts
report_clock_tree 5_cts

save_stage 5_cts
