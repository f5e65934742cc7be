# Steps that the slice and the top run alike, from placement to the routed
# database

# Places of the movable cells, to measure what legalization does
proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set places $inst [$inst getLocation]
    }
  }
  return $places
}

# Reports how far legalization moved cells since a snapshot, with every
# move over 5 um (and at least the ten largest) in a report of its own, and stops the flow where
# one went further than the limit (um). A cell pushed that far sat in a
# full row or a blocked spot, and its timing was judged at the wrong place.
proc check_moves {label places {limit 20.0}} {
  set units [[ord::get_db_block] getDefUnits]
  set moves {}
  dict for {inst place} $places {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($units)}]
    if {$distance > 0} {
      lappend moves [list $distance $inst $x $y $new_x $new_y]
    }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set largest [expr {[llength $moves] ? [lindex $moves 0 0] : 0.0}]
  set far [llength [lmap move $moves {expr {[lindex $move 0] > 5.0 ? 1 : [continue]}}]]
  set summary [format "legalize %s: %d cells moved, largest %.2f um, %d over 5 um" $label [llength $moves] \
    $largest $far]
  puts $summary
  set report [open $::reports_dir/legalize_[string map {" " _} $label].rpt w]
  puts $report $summary
  foreach move [lrange $moves 0 [expr {max(9, $far - 1)}]] {
    lassign $move distance inst x y new_x new_y
    puts $report [format "  %7.2f um %s (%s) from %.2f %.2f to %.2f %.2f" $distance [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] \
      [expr {$new_x / double($units)}] [expr {$new_y / double($units)}]]
  }
  close $report
  if {$largest > $limit} {
    error "legalize $label: a cell moved $largest um, over the limit of $limit um"
  }
  return $largest
}

# legalize and check
proc legalize {label} {
  set places [placement_snapshot]
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement -verbose
  check_moves $label $places
}

# Flat timing reads hold inside a block a few ps worse than the block alone,
# and extraction moves it too, so a block repairs hold with 8 ps in hand.
# The top gives its own margin.
proc repair_all {{hold_margin 8}} {
  repair_design
  repair_timing -setup {*}$::setup_aim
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
  set places [placement_snapshot]
  detailed_placement
  check_moves "6_route global" $places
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
  read_spef $::results_dir/6_final.spef
  report_stage 6_final
  report_clock_tree 6_final
  report_routing 6_final $overflow $::reports_dir/6_route_drc.rpt
}

# Pins of every net, with the cells' names, places and masters
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend members [list [$bterm getName] [$box xMin] [$box yMin]]
      }
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Takes out the wires of every net whose pins, cells or places changed
# since a snapshot, so that the detailed router draws them again, and
# returns how many
proc destroy_changed_wires {snapshot} {
  set block [ord::get_db_block]
  set count 0
  dict for {name members} [net_pins] {
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $members} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# Takes out the wires of every net whose pins, cells or places changed
# since a snapshot and routes them again, with every clock net held as
# special wires of its own shapes meanwhile (clock_wires.tcl), since the
# router otherwise redraws wires near the ones it routes, a clock trunk
# too. Returns how many nets it routed.
proc reroute_changes {snapshot top_layer} {
  set block [ord::get_db_block]
  set count [destroy_changed_wires $snapshot]
  puts "route: $count nets to route again"
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set held [$net getName] [hold_wire $net]
    }
  }
  route_in_detail $top_layer
  # Where a call ends with violations left, the router says that a further
  # call goes on from its wires and may close the route. At the notch's
  # corner one call left 59 on a base with other placement.
  for {set call 2} {$call <= 4 && [drt::detailed_route_num_drvs] > 0} {incr call} {
    puts "route: [drt::detailed_route_num_drvs] violations left, detailed route call $call"
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $::reports_dir/6_route_drc.rpt -verbose 1
  }
  if {[drt::detailed_route_num_drvs] > 0} {
    error "route: [drt::detailed_route_num_drvs] routing violations left after four calls"
  }
  dict for {name steps} $held {
    release_wire [$block findNet $name] $steps
  }
  return $count
}
