# lqm_slice placement: global placement, scan stitching, repair, legalization
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 3_pdn
load_timing
set_routing_layers -signal M2-M6 -clock M4-M6

# The logic between the register files fills about a third of its rows, so
# a density of 0.6 keeps it compact without crowding the pin side.
global_placement -timing_driven -density 0.6

# Columns of 10 um give a chain that stays within a few rows of itself.
stitch_scan_chain scan_in scan_out 10.0 [scan_flops]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

legalize

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_verilog $results_dir/4_place.v
