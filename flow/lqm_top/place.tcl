# lqm_top placement: global placement, scan stitching, repair, legalization
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 3_pdn
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# The top's own logic sits in the elbow, the corridors and the APB corner,
# a few percent of the core, so the density follows the slice's.
global_placement -timing_driven -density 0.6

# Chains 8 and 9 run through the top's core_clk and apb_clk registers,
# never mixing the clocks; chains 0 to 7 are the slices' own.
stitch_scan_chain_by_branch scan_in[8] scan_out[8] 20.0 [scan_flops core_clk]
stitch_scan_chain_by_branch scan_in[9] scan_out[9] 20.0 [scan_flops apb_clk]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

legalize

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_verilog $results_dir/4_place.v
