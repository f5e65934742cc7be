# lqm_slice routing: global route, repair, antennas, detailed route to M6, fill
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 5_cts
set ::clock_tree_built 1
load_timing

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

# global route, which must leave no overflow
set_global_routing_layer_adjustment M2-M6 0.25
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports_dir/6_route_drc.rpt -verbose 1
foreach obstruction $pin_column_blocks {
  odb::dbObstruction_destroy $obstruction
}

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
