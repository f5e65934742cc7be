# lqm_slice placement: global placement, scan stitching, repair, legalization
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl

load_stage 3_pdn
load_timing
set_routing_layers -signal M2-M6 -clock M4-M6

# The logic between the register files fills about a third of its rows, so
# a density of 0.6 keeps it compact without crowding the pin side.
global_placement -timing_driven -density 0.6

# The chain takes the flops of one clock gate after another, in columns of
# 10 um within each, with a lock-up latch between gates. Taken across the
# slice by place alone, three of four hops joined two branches of the tree,
# and hold repair put 779 buffers on scan inputs.
stitch_scan_chain_by_branch scan_in scan_out 10.0 [scan_flops]

# spare islands beside the queues and the pipeline stages, after the chain
# so that no spare joins it
add_spare_islands {
  request_queue {u_req_queue.*}
  response_queue {u_rsp_queue.g_entry*}
  response_out {u_rsp_queue.out_* u_rsp_queue.credit* u_rsp_queue.count*}
  allocator {u_pipe.u_alloc.*}
  link_read {u_pipe.p2_* u_pipe.init_* u_pipe.held_count*}
  update {u_pipe.p3_* u_pipe.recent_*}
}

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
# A grade may repair setup here to a margin of its own, by sizes and
# threshold swaps alone, which leave every cell where it was placed.
if {$place_setup_margin > 0} {
  repair_timing -setup -setup_margin $place_setup_margin -sequence {size vt_swap}
}

legalize 4_place

estimate_parasitics -placement
report_stage 4_place

save_stage 4_place
write_verilog $results_dir/4_place.v
