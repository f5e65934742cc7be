# Last hold repair of a routed level: a delay cell in front of each
# register input that OpenSTA, on OpenROAD's extraction, reads under the
# routed margin at FF (flow/common/hold_ends.tcl), then the fill. The
# router's own timing read the request inputs of the 1.3 base 3 to 6 ps
# better than that, and after the routed repair four of them missed hold at
# FF by up to 2.2 ps on sign-off's.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source eco/clock_wires.tcl

load_stage 6_routed
set ::clock_tree_built 1
load_timing
# The timer takes extracted wires only from a SPEF file. Port delays count
# from the register nearest the mean arrival on these wires.
read_spef $::results_dir/6_routed.spef
read_sdc $::sdc_file
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The cell that covers a shortfall, by its delay at FF on a short net
proc hold_cell {shortfall} {
  foreach {reach cell} {8 HB1xp67_ASAP7_75t_L 16 HB2xp67_ASAP7_75t_L 22 HB3xp67_ASAP7_75t_L} {
    if {$shortfall <= $reach} {
      return $cell
    }
  }
  return HB4xp67_ASAP7_75t_L
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set margin $::env(HOLD_MARGIN)
set prefix hold_[file tail $::results_dir]
set snapshot [net_pins]
global_route -start_incremental
set channel [open $::env(HOLD_ENDS) r]
set index 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> pin_name slack]} {
    error "hold: unreadable line '$line' in $::env(HOLD_ENDS)"
  }
  set pin [get_pins $pin_name]
  set load [sta::sta_to_db_inst [$pin instance]]
  # The ECO leaves every cell off its channel paths dont_touch.
  $load setDoNotTouch 0
  [[$load findITerm [get_property $pin lib_pin_name]] getNet] setDoNotTouch 0
  lassign [$load getLocation] x y
  set cell [hold_cell [expr {$margin - $slack}]]
  insert_buffer -load_pins $pin -buffer_cell $cell -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_$index
  puts [format "hold: %s at %.2f ps gets %s" $pin_name $slack $cell]
  incr index
}
close $channel
puts "hold: $index delay cells"
# The snapshot follows the insertion, so that the new cells' moves count.
set places [placement_snapshot]
detailed_placement
check_moves "6_hold" $places
tee -variable incremental_log {global_route -end_incremental}
if {[catch {global_route_overflow $incremental_log} overflow]} {
  set overflow "not reported by the incremental route"
}

# Clock wires are held while the router works: on the 1.3 ECO revision it
# redrew a trunk net of the frozen tree beside a patched input otherwise.
reroute_changes $snapshot $top_layer

finish_routed_stage $overflow
