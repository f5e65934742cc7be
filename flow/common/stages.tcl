# Steps that the slice and the top run alike, from placement to the routed
# database

# legalize and check
proc legalize {} {
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement -verbose
}

# Flat timing reads hold inside a block a few ps worse than the block alone,
# and extraction moves it too, so a block repairs hold with 8 ps in hand.
# The top gives its own margin.
proc repair_all {{hold_margin 8}} {
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
}

# Global route, which must leave no overflow. Returns the overflow.
proc route_globally {} {
  tee -variable global_route_log [list global_route -verbose -congestion_report_file $::reports_dir/6_congestion.rpt]
  set overflow [global_route_overflow $global_route_log]
  if {$overflow != 0} {
    error "route: global route leaves $overflow tracks of overflow"
  }
  return $overflow
}

# repair on the global routes
proc repair_on_global_routes {{hold_margin 8}} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_all $hold_margin
  detailed_placement
  global_route -end_incremental
}

proc route_in_detail {top_layer} {
  repair_antennas
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $::reports_dir/6_route_drc.rpt -verbose 1
}

proc finish_routed_stage {overflow} {
  # Fill cells have no metal but the rails, so they go in after routing.
  # Decap cells would break spacing to the wires.
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  save_stage 6_final
  write_verilog $::results_dir/6_final.v

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results_dir/6_final.spef
  report_stage 6_final
  report_clock_tree 6_final
  report_routing 6_final $overflow $::reports_dir/6_route_drc.rpt
}
