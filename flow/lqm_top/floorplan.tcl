# lqm_top floorplan: the L around the notch, eight slices, pins, taps, scan swap
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_verilog $results_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set units [$block getDefUnits]
set row_height 0.27
set site_width 0.054

# slice outline from its abstract
set slices {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_slice$index"
  }
  lappend slices $inst
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]

# Legs: the vertical leg is a slice and a 30 um corridor on its east side,
# the horizontal leg a slice and a corridor on its north side, and their
# overlap in the south-west is the elbow. Each leg holds four slices, one
# channel apart and one channel from the elbow. A channel is the largest
# step on the site grid across and on the row grid up that stays under
# 11.9 um, which leaves the macro placer 0.1 um to snap a slice. The APB
# registers get 30 um at the north end, and the east end 2 um, as the macro
# placer may snap a slice a few nm east.
set corridor 30.0
set channel_limit 11.9
set margin [expr {10 * $row_height}]
set apb_room 30.24
set end_room 2.16
set leg_width [expr {ceil(($slice_width + $corridor) / $site_width) * $site_width}]
set leg_height [expr {ceil(($slice_height + $corridor) / $row_height) * $row_height}]
set slice_step_x [expr {floor(($slice_width + $channel_limit) / $site_width) * $site_width}]
set slice_step_y [expr {floor(($slice_height + $channel_limit) / $row_height) * $row_height}]
set channel_x [expr {$slice_step_x - $slice_width}]
set channel_y [expr {$slice_step_y - $slice_height}]

set elbow_right [expr {$margin + $leg_width}]
set elbow_top [expr {$margin + $leg_height}]
set core_right [expr {$elbow_right + 4 * $slice_step_x + $end_room}]
set core_top [expr {$elbow_top + 4 * $slice_step_y + $apb_room}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set derivation [open $reports_dir/floorplan_derivation.txt w]
puts $derivation [format "slice                 %7.2f x %.2f um" $slice_width $slice_height]
puts $derivation [format "vertical leg width    %7.2f um (slice and corridor)" $leg_width]
puts $derivation [format "horizontal leg height %7.2f um (slice and corridor)" $leg_height]
puts $derivation [format "slice pitch           %7.2f um across, %.2f um up" $slice_step_x $slice_step_y]
puts $derivation [format "channels              %7.2f um across, %.2f um up" $channel_x $channel_y]
puts $derivation [format "die                   %7.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $elbow_right $elbow_top]
close $derivation

# The notch: no rows, cells, wires or pins north-east of the legs
set notch [list $elbow_right $elbow_top $die_width $die_height]
set notch_left [expr {round($elbow_right * $units)}]
set notch_bottom [expr {round($elbow_top * $units)}]
# Rows that reach the notch end at its west edge, the row just below it
# too, since its upper rail lies on the notch edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($notch_left - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# slices at R0: u_slice0 to 3 up the vertical leg, u_slice4 to 7 east
# along the horizontal leg, the first of each one channel from the elbow
foreach inst [lrange $slices 0 3] index {0 1 2 3} {
  set y [expr {$elbow_top + $channel_y + $index * $slice_step_y}]
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation R0
  $inst setPlacementStatus FIRM
}
foreach inst [lrange $slices 4 7] index {0 1 2 3} {
  set x [expr {$elbow_right + $channel_x + $index * $slice_step_x}]
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
  $inst setPlacementStatus FIRM
}

# Rows stop half a channel and a little more from each side of a slice
# that faces a channel, so channels keep no rows and carry only routing and
# power. Beside a corridor or the die's edge they stop 1.08 um away. A
# vertical slice's pins lie on its north edge 8 to 18 um from its east side,
# and cells that global placement drew to them were carried 20 um at
# legalization to corridor rows that began 6.48 um from the slice.
set halo [expr {max($channel_x, $channel_y) / 2 + 0.54}]
set corridor_halo 1.08

proc cut_rows_around {inst halo_x halo_y} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set box [$inst getBBox]
  set left [expr {[$box xMin] - round($halo_x * $units)}]
  set right [expr {[$box xMax] + round($halo_x * $units)}]
  set bottom [expr {[$box yMin] - round($halo_y * $units)}]
  set top [expr {[$box yMax] + round($halo_y * $units)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {($left - $x) / $spacing}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $spacing
    }
    set skip [expr {($right - $x + $spacing - 1) / $spacing}]
    if {$skip < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $skip * $spacing}] $y $orient HORIZONTAL \
        [expr {$sites - $skip}] $spacing
    }
  }
}

foreach inst [lrange $slices 0 3] {
  cut_rows_around $inst $corridor_halo $halo
}
foreach inst [lrange $slices 4 7] {
  cut_rows_around $inst $halo $corridor_halo
}
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x 0 -halo_width_y 0

# The ECO moves the response ports to the notch edges beside the elbow, so
# a strip along each of them stays free of cells for its buffers. The
# strips are soft, because the row end caps stand in them.
set eco_depth 5.4
set eco_length 60.0
create_blockage -soft -region [list [expr {$elbow_right - $eco_depth}] $elbow_top \
  $elbow_right [expr {$elbow_top + $eco_length}]]
create_blockage -soft -region [list $elbow_right [expr {$elbow_top - $eco_depth}] \
  [expr {$elbow_right + $eco_length}] $elbow_top]

# pins: requests, clock, reset and scan on the west edge of the elbow,
# responses on the south edge beside the elbow, APB at the north end of the
# vertical leg
set west_pins {}
set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match rsp* $name]} {
    lappend south_pins $name
  } elseif {[string match apb_* $name]} {
    lappend north_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $margin $elbow_top]
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $elbow_right [expr {$elbow_right + 2 * $slice_step_x}]]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.3f-%.3f" $margin $elbow_right]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude [format "top:%.3f-%.3f" $elbow_right $die_width] \
  -exclude [format "right:%.3f-%.3f" $elbow_top $die_height]

# The stage reads no constraints, so the swap leaves none without its objects.
swap_scan_flops scan_en

# Registers of some modules kept to a box of the floorplan through global
# placement. Only registers keep their module's name in the flat netlist,
# and their logic follows them. Groups are filled after the swap, which
# makes new instances.
proc keep_registers_in {name box patterns} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $units)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "floorplan: no registers match $patterns"
  }
}

# APB registers at the north end of the vertical leg, beside their pins,
# above the last slice's keep-out. The core control gathers flags from all
# eight slices, and global placement drew those registers into the notch
# between the legs, 20 um from any row, so they start in a box at the
# elbow's north-east corner. The boxes hold only through global placement.
set apb_bottom [expr {$elbow_top + 4 * $slice_step_y + $halo}]
keep_registers_in apb_regs [list $margin $apb_bottom $elbow_right $core_top] u_apb_regs.*
set control_box 20.0
keep_registers_in core_control [list [expr {$elbow_right - $control_box}] [expr {$elbow_top - $control_box}] \
  $elbow_right $elbow_top] u_core_control.*

save_stage 2_floorplan
