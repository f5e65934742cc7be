# Bad input for the legalization limit: one flop of the placed top put in
# the middle of a slice, about 27 um from the nearest free row
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/stages.tcl

load_stage 4_place
set block [ord::get_db_block]
set slice [[$block findInst u_slice1] getBBox]
set flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "legalize case: no placed flop"
}
$flop setLocation [expr {([$slice xMin] + [$slice xMax]) / 2}] [expr {([$slice yMin] + [$slice yMax]) / 2}]
legalize legalize_case
