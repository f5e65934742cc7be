# lqm_slice routing: global route, repair, antennas, detailed route to M6, fill
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/stages.tcl

load_stage 5_cts
set ::clock_tree_built 1
load_timing
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]

set_routing_layers -signal M2-M6 -clock M4-M6

# A via dropped inside a register file pin reaches past the macro edge with
# its M4 enclosure, up to the ends of the macro's supply bars. V4 is kept
# off the pin columns while routing, so the wires leave the pins on M4.
set block [ord::get_db_block]
set units [$block getDefUnits]
set cut_layer [[ord::get_db_tech] findLayer V4]
set widening [expr {round(0.012 * $units)}]
set pin_column_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set boxes [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [$iterm getBBox] : [continue]}}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend pin_column_blocks [odb::dbObstruction_create $block $cut_layer \
    [expr {$left - $widening}] [expr {$bottom - $widening}] [expr {$right + $widening}] [expr {$top + $widening}]]
}

set_global_routing_layer_adjustment M2-M6 0.25
set overflow [route_globally]
repair_on_global_routes

route_in_detail M6

# A grade may repair hold once more on the extracted wires, with the
# constraints read again there, as the top does: sign-off counts the port
# delays from the register nearest the mean arrival on its own extraction.
# The nets that change are routed again with the pin columns still closed.
if {$slice_routed_hold_margin ne ""} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results_dir/6_route.spef
  read_spef $::results_dir/6_route.spef
  read_sdc $::sdc_file
  set routed_hold_margin $slice_routed_hold_margin
  set routed_top_layer M6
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
}
foreach obstruction $pin_column_blocks {
  odb::dbObstruction_destroy $obstruction
}
finish_routed_stage $overflow
