# lqm_top ECO revision on the routed base: the response ports move to the
# notch's inner edges beside the elbow, their port buffers follow them,
# repair meets the 555 ps channel budgets, and the changed nets are routed
# again. The clock tree, the slices and the APB logic stay as they are.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source eco/clock_wires.tcl

set base_db $::env(BASE_DB)
read_db $base_db
set ::clock_tree_built 1
load_timing
set base_spef [file rootname $base_db].spef
read_spef $base_spef
# port delays count from the register nearest the mean arrival on these wires
read_sdc $sdc_file
# Repair aims at 300 ps of slew, against the cells' 320 ps, since sign-off
# extracts the moved wires on its own a few percent apart.
set_max_transition 300 [current_design]

set block [ord::get_db_block]
set units [$block getDefUnits]

# The ECO may add or move at most 4% of the top's own cells, counted as
# synthesis gave them for the base, less the slices.
set synth_report [file dirname $base_db]/reports/synth_results.txt
set channel [open $synth_report r]
if {![regexp -line {^cells (\d+)$} [read $channel] -> synth_cells]} {
  error "eco: no cell count in $synth_report"
}
close $channel
set slices [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set own_cells [expr {$synth_cells - $slices}]
set change_limit [expr {int(0.04 * $own_cells)}]

# base inventory: place and master of every cell, and the pins on each net
proc inventory {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
  }
  return $places
}

set base_places [inventory]
set base_pins [net_pins]

# The clock tree is frozen: every clock net and the cells that drive one.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      lappend clock_cells [[$iterm getInst] getName]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set base_clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    dict set base_clock_wires [$net getName] [wire_steps [$net getWire]]
  }
}
puts "eco: [llength $clock_cells] clock cells held"

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
# no routing reserve, as in the base's global route
set_global_routing_layer_adjustment M2-M7 0.0
global_route -start_incremental

# The notch is the hard placement blockage at the die's north-east corner.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "eco: no placement blockage covers the notch"
}
set corner_x [$notch xMin]
set corner_y [$notch yMin]

# Pins on the notch's inner edges, from 6 um beside the corner along 57 um,
# each on a routing track: rsp0 along the notch's south edge on M5, rsp1 up
# its west edge on M4. Every pin's shape lies outside the notch and touches
# its edge, where the scheduler's wires arrive. The corner itself carries the
# crossbar buses of both corridors; with the pins from 2 um, the 1.2 base's
# incremental global route left 88 tracks over capacity there and the
# detailed route did not close, from 6 um it left 46.
set pin_start 6.0
set pin_length 57.0
proc channel_ports {channel} {
  set names [list ${channel}_valid ${channel}_ready]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names ${channel}_data\[$bit\]
  }
  return $names
}

proc track_positions {layer_name axis from to} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap position $positions {expr {$position >= $from && $position <= $to ? $position : [continue]}}]
}

proc place_channel {channel layer_name edge corner_x corner_y} {
  set units [[ord::get_db_block] getDefUnits]
  set ports [channel_ports $channel]
  set start [expr {round($::pin_start * $units)}]
  set length [expr {round($::pin_length * $units)}]
  if {$edge eq "south"} {
    set tracks [track_positions $layer_name x [expr {$corner_x + $start}] [expr {$corner_x + $start + $length}]]
  } else {
    set tracks [track_positions $layer_name y [expr {$corner_y + $start}] [expr {$corner_y + $start + $length}]]
  }
  set step [expr {[llength $tracks] / [llength $ports]}]
  if {$step < 2} {
    error "eco: [llength $tracks] $layer_name tracks for [llength $ports] $channel pins"
  }
  set width 0.024
  set depth 0.084
  foreach port $ports index [lsearch -all $ports *] {
    set track [expr {[lindex $tracks [expr {$index * $step}]] / double($units)}]
    if {$edge eq "south"} {
      set location [list $track [expr {$corner_y / double($units) - $depth / 2}]]
      set size [list $width $depth]
    } else {
      set location [list [expr {$corner_x / double($units) - $depth / 2}] $track]
      set size [list $depth $width]
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
  }
  puts "eco: [llength $ports] $channel pins on the notch's $edge edge, every $step $layer_name tracks"
}

place_channel rsp0 M5 south $corner_x $corner_y
place_channel rsp1 M4 west $corner_x $corner_y

# The notch's obstruction on the two pin layers steps back 0.2 um along the
# pins, so that each pin's end keeps its end-of-line space. A pin that
# touched the obstruction was taken as a short by the router.
proc step_back_obstruction {layer_name edge notch} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set gap [expr {round(0.2 * $units)}]
  set from [expr {round(($::pin_start - 1.5) * $units)}]
  set to [expr {round(($::pin_start + $::pin_length + 0.5) * $units)}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer || [$box xMin] != [$notch xMin] || [$box yMin] != [$notch yMin]} {
      continue
    }
    lassign [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] x1 y1 x2 y2
    odb::dbObstruction_destroy $obstruction
    if {$edge eq "south"} {
      odb::dbObstruction_create $block $layer $x1 [expr {$y1 + $gap}] $x2 $y2
      odb::dbObstruction_create $block $layer $x1 $y1 [expr {$x1 + $from}] [expr {$y1 + $gap}]
      odb::dbObstruction_create $block $layer [expr {$x1 + $to}] $y1 $x2 [expr {$y1 + $gap}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$x1 + $gap}] $y1 $x2 $y2
      odb::dbObstruction_create $block $layer $x1 $y1 [expr {$x1 + $gap}] [expr {$y1 + $from}]
      odb::dbObstruction_create $block $layer $x1 [expr {$y1 + $to}] [expr {$x1 + $gap}] $y2
    }
    return
  }
  error "eco: no $layer_name obstruction over the notch"
}

step_back_obstruction M5 south $notch
step_back_obstruction M4 west $notch

# Each response port's buffer moves beside its new pin, into the strip that
# the floorplan kept free along the notch edge.
proc port_buffers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match TIE* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

set moved_buffers {}
foreach channel {rsp0 rsp1} {
  foreach port [channel_ports $channel] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    foreach inst [port_buffers $port] {
      if {$channel eq "rsp0"} {
        set x [$box xMin]
        set y [expr {[$box yMin] - round(1.0 * $units)}]
      } else {
        set x [expr {[$box xMin] - round(1.5 * $units)}]
        set y [$box yMin]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved_buffers [$inst getName]
    }
  }
}
puts "eco: [llength $moved_buffers] port buffers moved beside their pins"

# Only new, moved and resized cells may move in legalization, so every
# other cell is locked around it.
proc legalize_changes {base_places label} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_places $name]} {
      continue
    }
    lassign [dict get $base_places $name] x y orient master
    if {[list {*}[$inst getLocation]] eq [list $x $y] && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [placement_snapshot]
  detailed_placement
  check_moves $label $places
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_changes $base_places "6_eco ports"
tee -variable incremental_log {global_route -end_incremental}
if {[catch {global_route_overflow $incremental_log} overflow]} {
  set overflow "not reported by the incremental route"
}

# Worst slack of the paths through the channel ports, in ps, on the routed
# wires: setup at SS and hold at FF. The wires are extracted by OpenROAD, as
# sign-off extracts them. The router's own extraction gave the long moved
# wires of rsp0_ready about 20% less capacitance, and a channel path that
# it read at +26 ps missed by 5 ps in sign-off.
proc channel_slack {} {
  write_def $::results_dir/eco_check.def
  set lefs [list $::lef_dir/asap7_tech_1x_201209.lef $::lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $::lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $::lef_dir/fakeregfile_128x64.lef {*}$::env(EXTRA_LEFS)]
  exec env LEF_FILES=$lefs DEF_FILE=$::results_dir/eco_check.def SPEF_FILE=$::results_dir/eco_check.spef \
    PLATFORM_DIR=$::platform_dir openroad -exit -no_splash $::env(FLOW_DIR)/common/extract.tcl \
    > $::results_dir/logs/eco_check_extract.log 2>@1
  read_spef $::results_dir/eco_check.spef
  set ports [get_ports {req*_valid req*_data* req*_ready rsp*_valid rsp*_ready rsp*_data*}]
  set slacks {}
  foreach {corner kind} {slow max fast min} {
    with_output_to_variable text [list report_checks -through $ports -path_delay $kind -scenes $corner -digits 1]
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "eco: no $kind path through the channel ports at $corner"
    }
    lappend slacks $slack
  }
  return $slacks
}

set rerouted [reroute_changes $base_pins M7]
lassign [channel_slack] setup_slack hold_slack
write_db $results_dir/eco_moved.odb
puts "eco: channel paths after the move: setup $setup_slack ps at SS, hold $hold_slack ps at FF"

# Repair of the channel paths on their extracted wires, with every other
# cell and net held: slew and capacitance first, then the channel budgets.
# On the global routes' estimates it read three times as many slew misses
# and changed more cells than the ECO may.
set ports [get_ports {req*_valid req*_data* req*_ready rsp*_valid rsp*_ready rsp*_data*}]
set cone_pins [concat [get_fanin -to $ports -flat] [get_fanout -from $ports -flat]]
set open_cells [lsort -unique [lmap cell [get_cells -quiet -of_objects $cone_pins] {get_full_name $cell}]]
set open_nets [lsort -unique [lmap net [get_nets -quiet -of_objects $cone_pins] {get_full_name $net}]]
foreach inst [$block getInsts] {
  if {[lsearch -sorted -exact $open_cells [$inst getName]] < 0} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -sorted -exact $open_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
puts "eco: repair open to [llength $open_cells] cells on the channel paths"
set snapshot [net_pins]
global_route -start_incremental

# The timer traces no path from a tie cell, so the tie nets that the
# constant bits' moved buffers share are opened from the buffers' inputs.
foreach name $moved_buffers {
  set net [[[$block findInst $name] findITerm A] getNet]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
repair_design
# Setup repair only sizes and adds buffers, since every removed or
# rebuilt cell would count against the 4% too. It keeps 25 ps in hand: on
# the 1.3 base it kept 15 and sign-off read +29.9 ps, under the 30 ps that
# the ECO revision aims at. Hold keeps the base's 2 ps beyond the
# constraints' uncertainty.
set routed_hold_margin 2
set eco_setup_margin 25
run_step eco_repair {
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::routed_hold_margin
}
legalize_changes $base_places "6_eco repair"
global_route -end_incremental
incr rerouted [reroute_changes $snapshot M7]
lassign [channel_slack] setup_slack hold_slack
puts "eco: channel paths after repair: setup $setup_slack ps at SS, hold $hold_slack ps at FF"

# changes against the base, the clock tree first
set now_places [inventory]
set added {}
set moved {}
set resized {}
set removed {}
dict for {name place} $base_places {
  if {![dict exists $now_places $name]} {
    lappend removed $name
    continue
  }
  lassign $place x y orient master
  lassign [dict get $now_places $name] now_x now_y now_orient now_master
  if {$now_master ne $master} {
    lappend resized $name
  }
  if {[list $now_x $now_y $now_orient] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
dict for {name place} $now_places {
  if {![dict exists $base_places $name]} {
    lappend added $name
  }
}
set clock_changes [lmap name $clock_cells {
  expr {[lsearch -exact [concat $moved $resized $removed] $name] >= 0 ? $name : [continue]}
}]

set clock_wire_changes [lmap name [dict keys $base_clock_wires] {
  set wire [[$block findNet $name] getWire]
  expr {$wire ne "NULL" && [wire_steps $wire] eq [dict get $base_clock_wires $name] ? [continue] : $name}
}]

set report [open $reports_dir/eco_changes.rpt w]
puts $report "ECO changes against $base_db"
puts $report [format "top's own cells at synthesis  %6d, 4%% of them %d" $own_cells $change_limit]
puts $report [format "cells added                   %6d" [llength $added]]
puts $report [format "cells moved                   %6d" [llength $moved]]
puts $report [format "cells resized                 %6d" [llength $resized]]
puts $report [format "cells removed                 %6d" [llength $removed]]
puts $report [format "cells changed in all          %6d" [expr {[llength $added] + [llength $removed] + [llength [lsort -unique [concat $moved $resized]]]}]]
puts $report [format "clock cells changed           %6d of %d" [llength $clock_changes] [llength $clock_cells]]
puts $report [format "clock wires changed           %6d of %d" [llength $clock_wire_changes] [dict size $base_clock_wires]]
puts $report [format "nets routed again             %6d" $rerouted]
puts $report [format "channel setup slack at SS     %6.1f ps" $setup_slack]
puts $report [format "channel hold slack at FF      %6.1f ps" $hold_slack]
close $report

set faults {}
if {[llength $clock_changes]} {
  lappend faults "clock cells changed: [lrange $clock_changes 0 9]"
}
if {[llength $clock_wire_changes]} {
  lappend faults "clock wires changed: [lrange $clock_wire_changes 0 9]"
}
if {$setup_slack < 0 || $hold_slack < 0} {
  lappend faults "channel paths miss: setup $setup_slack ps, hold $hold_slack ps"
}
set changed [expr {[llength $added] + [llength $removed] + [llength [lsort -unique [concat $moved $resized]]]}]
if {$changed > $change_limit} {
  lappend faults "$changed cells added, removed, moved or resized, over the $change_limit allowed"
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  error "eco: [llength $faults] faults"
}

# The last hold repair and the fill follow on OpenROAD's extraction of these
# wires (flow/common/hold.tcl), as in the base. A faulty database is never
# saved, so that no later stage builds on it.
save_stage 6_routed
