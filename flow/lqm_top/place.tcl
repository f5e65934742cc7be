# lqm_top placement: global placement, scan stitching, repair, legalization
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/notch.tcl

load_stage 3_pdn
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7

# The top's own logic sits in the elbow, the corridors and the APB corner,
# a few percent of the core, so the density follows the slice's. The placer
# buffers long nets as it goes, on straight lines over the slices, and
# legalization then carried those buffers up to 61 um into the corridors,
# so it leaves the netlist alone and repair buffers them after.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0 {*}$top_placement_options

# The global placer stops at 10% overflow with a few cells still on the
# notch's blocked ground (landing buffers 6 and 7, up to 31 um inside), and
# legalization would carry them out after repair had timed them there. They
# are moved out at once, so that repair and the scan order see them where
# they will stand.
lassign [clear_notch] moved largest
puts [format "notch: %d cells moved out of the notch, largest move %.2f um" $moved $largest]

# The floorplan's boxes hold the APB and core control registers through
# global placement. As regions they would also keep every other cell out of
# them at legalization, the APB pins' own buffers too, so they go now.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Chains 8 and 9 run through the top's core_clk and apb_clk registers,
# never mixing the clocks; chains 0 to 7 are the slices' own.
stitch_scan_chain_by_branch scan_in[8] scan_out[8] 20.0 [scan_flops core_clk]
stitch_scan_chain_by_branch scan_in[9] scan_out[9] 20.0 [scan_flops apb_clk]

# spare islands beside the elbow's units and each landing buffer, after the
# chains so that no spare joins one
add_spare_islands {
  ingress0 {g_channel?0?.u_ingress.*}
  ingress1 {g_channel?1?.u_ingress.*}
  hash0 {g_channel?0?.u_hash.*}
  hash1 {g_channel?1?.u_hash.*}
  egress0 {g_channel?0?.u_egress.*}
  egress1 {g_channel?1?.u_egress.*}
  request_crossbar {u_req_xbar.*}
  response_arbiter {u_rsp_xbar.above_last_q* u_rsp_xbar.error_first_q*}
  landing0 {u_rsp_xbar.g_landing?0?.*}
  landing1 {u_rsp_xbar.g_landing?1?.*}
  landing2 {u_rsp_xbar.g_landing?2?.*}
  landing3 {u_rsp_xbar.g_landing?3?.*}
  landing4 {u_rsp_xbar.g_landing?4?.*}
  landing5 {u_rsp_xbar.g_landing?5?.*}
  landing6 {u_rsp_xbar.g_landing?6?.*}
  landing7 {u_rsp_xbar.g_landing?7?.*}
  apb {u_apb_regs.*}
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

legalize 4_place

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_verilog $results_dir/4_place.v
