# lqm_slice floorplan: outline, register file columns, taps, pins, scan swap
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_verilog $results_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set units [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($units)}]
set site_width [expr {[$site getWidth] / double($units)}]

# cell and macro area from synthesis
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
}]
if {[llength $macros] != 6} {
  error "floorplan: [llength $macros] register files, not 6"
}
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[string match DFF?QNx* [$master getName]]} {
    incr flop_count
  }
}
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]

# Growth before routing: each flop grows to its scan twin, and repair, hold
# buffers and the clock tree add about 15% of the logic.
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_growth [expr {([$scan_flop getWidth] - [$plain_flop getWidth]) * [$plain_flop getHeight] / double($units * $units)}]
set scan_growth [expr {$flop_count * $flop_growth}]
set repair_growth [expr {0.15 * $cell_area}]
set tap_allowance [expr {0.01 * ($cell_area + $macro_area)}]
set placed_area [expr {$cell_area + $scan_growth + $repair_growth + $tap_allowance + $macro_area}]
set target_utilization 0.53
set core_area [expr {$placed_area / $target_utilization}]

# The height holds a column of three register files, their keep-out and a
# strip of full-width rows along the north edge for the pin buffers. Tools
# that read the core back from the rows then see the whole core.
set halo 1.08
set strip [expr {8 * $row_height}]
set core_height [expr {ceil((3 * $sram_height + $halo + $strip) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set derivation [open $reports_dir/floorplan_derivation.txt w]
puts $derivation [format "standard cells from synthesis   %9.1f um2" $cell_area]
puts $derivation [format "scan growth (%d flops)          %9.1f um2" $flop_count $scan_growth]
puts $derivation [format "repair and tree growth (15%%)    %9.1f um2" $repair_growth]
puts $derivation [format "taps and end caps (1%%)          %9.1f um2" $tap_allowance]
puts $derivation [format "register files (%d)              %9.1f um2" [llength $macros] $macro_area]
puts $derivation [format "placed area                     %9.1f um2" $placed_area]
puts $derivation [format "core at %.0f%%                     %9.1f um2" [expr {100 * $target_utilization}] $core_area]
puts $derivation [format "core                            %7.2f x %.2f um" $core_width $core_height]
puts $derivation [format "die                             %7.2f x %.2f um" $die_width $die_height]
close $derivation

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# register files: west column mirrored and east column upright, so that the
# pins on the macro's left edge face the logic
set core_left $margin
set core_right [expr {$margin + $core_width}]
set index 0
foreach name [lsort [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  set y [expr {$margin + ($index % 3) * $sram_height}]
  if {$index < 3} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $sram_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  incr index
}

# Keep-out beside the macro pins: rows stop 1.08 um from each column, which
# leaves the first rows for the read-path and hold buffers.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -distance 25 -halo_width_x $halo -halo_width_y $halo

# pins on the north edge, ending 1 um short of the east end: requests, then
# responses, then clock, reset, credits, idle and scan
set request_pins {}
set response_pins {}
set control_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match *credit* $name]} {
    lappend control_pins $name
  } elseif {[string match req_* $name]} {
    lappend request_pins $name
  } elseif {[string match rsp_* $name]} {
    lappend response_pins $name
  } else {
    lappend control_pins $name
  }
}

# Each pin gets three M5 tracks (0.144 um), so neighbouring groups never
# share a track and the router has room to leave each pin.
set pin_pitch 0.144
set span_end [expr {$core_right - 1.0}]
foreach group {control_pins response_pins request_pins} {
  set names [set $group]
  set span [expr {[llength $names] * $pin_pitch}]
  set span_start [expr {$span_end - $span}]
  if {$span_start < $core_left} {
    error "floorplan: north edge too short for $group"
  }
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $span_start $span_end]
  set span_end [expr {$span_start - 1.0}]
}
if {$span_start < $die_width / 2} {
  error "floorplan: the pins reach west of the middle of the north edge"
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*

# The stage reads no constraints, so the swap leaves none without its objects.
swap_scan_flops scan_en

save_stage 2_floorplan
