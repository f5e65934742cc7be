# lqm_top_fix on the routed ECO revision: a try-acquire that meets a
# disabled core is answered FAILED. Spare gates of each ingress island are
# wired to the error entry's status inputs, in metal only, with every other
# net held.
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source eco/clock_wires.tcl
source eco/metal_patch.tcl

set start_db $::env(ECO_DB)
read_db $start_db
set ::clock_tree_built 1
load_timing
read_spef [file rootname $start_db].spef
read_sdc $sdc_file
set block [ord::get_db_block]

# Every wire that the fix draws stays on M1 to M3, so the masks from V3 up
# are the ECO's.
set top_patch_layer M3

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

# the one instance whose name, without escapes, starts with the prefix
proc named {prefix} {
  set hits [dict keys $::instances [string map {* \\* ? \\? [ \\[ ] \\]} $prefix]*]
  if {[llength $hits] != 1} {
    error "fix: [llength $hits] instances named $prefix"
  }
  return [dict get $::instances [lindex $hits 0]]
}

proc entry_flops {channel bit} {
  return [lmap entry {0 1} {named "g_channel\[$channel\].u_ingress.g_error_entry\[$entry\].stored_q\[$bit\]\$"}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst setup slack at SS and hold slack at FF, in ps, of the channel
# paths and of the paths into each channel's patched status inputs
proc slack_of {kind corner args} {
  with_output_to_variable text [list report_checks {*}$args -path_delay $kind -scenes $corner -digits 1]
  if {![regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "fix: no $kind path at $corner for $args"
  }
  return $slack
}

set channel_ports [get_ports {req*_valid req*_data* req*_ready rsp*_valid rsp*_ready rsp*_data*}]

proc fix_paths {} {
  set slacks [dict create]
  dict set slacks channels [list [slack_of max slow -through $::channel_ports] [slack_of min fast -through $::channel_ports]]
  foreach channel {0 1} {
    foreach bit {100 103} {
      set pins [lmap inst [entry_flops $channel $bit] {sta_pin [$inst findITerm D]}]
      dict set slacks "status bit [expr {$bit - 100}], channel $channel" \
        [list [slack_of max slow -to $pins] [slack_of min fast -to $pins]]
    }
  }
  return $slacks
}

set before [fix_paths]

# every cell's place and master, and every routed net's wire, as they were
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_steps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set start_steps [$net getName] [wire_steps [$net getWire]]
  }
}

set_routing_layers -signal M2-$top_patch_layer -clock M4-M7
global_route -start_incremental

# the patch
set lost [dict create]
set gained [dict create]
set new_nets {}
set spares_used {}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  $net setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict lappend ::lost [$old getName] $iterm
  }
  $iterm connect $net
  if {[$net getName] ni $::new_nets} {
    dict lappend ::gained [$net getName] $iterm
  }
}

proc new_net {name} {
  lappend ::new_nets $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "fix: no spare $name"
  }
  $inst setDoNotTouch 0
  lappend ::spares_used $name
  return $inst
}

# The island, by its tie cell, nearest the mean place of the given pins
# whose inverter, both NAND2, the OR2 and both AND2 are still free.
# Islands named in FIX_SKIP_ISLANDS are passed over: the make rule names
# there each island at whose patch an earlier run of this script left a
# routing violation, and runs it again.
set skipped_islands [expr {[info exists ::env(FIX_SKIP_ISLANDS)] ? $::env(FIX_SKIP_ISLANDS) : {}}]
set channel_islands [dict create]
set patch_kinds {inv_0 inv_1 nand2_0 nand2_1 or2_0 and2_0 and2_1}

proc nearest_island {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] u v
    set x [expr {$x + $u / double([llength $iterms])}]
    set y [expr {$y + $v / double([llength $iterms])}]
  }
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_.*)_tie$} [$inst getName] -> island]} {
      continue
    }
    if {$island in $::skipped_islands} {
      continue
    }
    if {[llength [lmap kind $::patch_kinds {expr {"${island}_$kind" in $::spares_used ? 1 : [continue]}}]]} {
      continue
    }
    lassign [$inst getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix: no island with $::patch_kinds free"
  }
  return $best
}

proc one_net {iterms} {
  set nets [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
  if {[llength $nets] != 1} {
    error "fix: status inputs on nets $nets, not one"
  }
  return [[ord::get_db_block] findNet [lindex $nets 0]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "fix: net [$net getName] has no driver"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The nets of the buffer tree that carry the same signal as the given net,
# in the same polarity, or in the other one with inverted set
proc same_signal {net {inverted 0}} {
  set inversions 0
  set root $net
  while {1} {
    set inst [[driver_of $root] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set inversions [expr {$inversions ^ [string match INV* [[$inst getMaster] getName]]}]
    set root [[$inst findITerm A] getNet]
  }
  set copies {}
  set frontier [list $root 0]
  while {[llength $frontier]} {
    set frontier [lassign $frontier node parity]
    if {$parity == ($inversions ^ $inverted)} {
      lappend copies [$node getName]
    }
    foreach iterm [$node getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      lappend frontier [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}]
    }
  }
  return $copies
}

proc steps_layers {steps} {
  set layers {}
  foreach path [wire_paths $steps] {
    lappend layers {*}[lmap shape [path_shapes $path] {lindex $shape 0}]
  }
  return [lsort -unique $layers]
}

# an old net's wire, as the ECO revision has it, on M1 to M3 alone
proc low_wire {name} {
  if {![dict exists $::start_steps $name]} {
    return 1
  }
  foreach layer [steps_layers [dict get $::start_steps $name]] {
    if {$layer ni {M1 M2 M3 V1 V2}} {
      return 0
    }
  }
  return 1
}

# Of the named nets, the one on M1 to M3 whose driver is nearest the
# point, or none
proc nearest_low {names x y} {
  set best ""
  foreach name $names {
    if {![low_wire $name]} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    lassign [[[driver_of $net] getInst] getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc on_channel_path {name} {
  with_output_to_variable text [list report_checks -through [get_nets $name] -through $::channel_ports \
    -path_delay max -scenes slow]
  return [regexp {slack} $text]
}

# The copy of the core reset in either polarity, with its wire on M1 to M3,
# whose driver is nearest the island's tie cell, as {net inverted}. Copies
# that carry a channel path are passed over, since the new load would be
# taken from the channel budgets.
proc nearest_reset {reset island} {
  lassign [[[ord::get_db_block] findInst ${island}_tie] getLocation] x y
  set direct [same_signal $reset]
  set copies [lmap name [concat $direct [same_signal $reset 1]] {
    expr {$name eq [$reset getName] || ![low_wire $name] || [on_channel_path $name] ? [continue] : $name}
  }]
  set best [nearest_low $copies $x $y]
  if {$best eq ""} {
    error "fix: no copy of [$reset getName] on M1 to M3 off the channel paths"
  }
  return [list $best [expr {[$best getName] ni $direct}]]
}

# Opcode bit 1 for the try term, as {net inverted}, from the first point
# on M1 to M3 of: the head register's QN, a copy in its buffer tree (the
# inverted ones first, each kind nearest the status entries), and the
# entries' own data input of that bit
proc opcode_bit1 {channel resets} {
  set head_qn [[[named "g_channel\[$channel\].u_ingress.head_q\[97\]\$"] findITerm QN] getNet]
  if {[low_wire [$head_qn getName]]} {
    return [list $head_qn 1]
  }
  lassign [[lindex [entry_flops $channel 101] 0] getLocation] x y
  foreach inverted {1 0} {
    set copy [nearest_low [same_signal $head_qn [expr {!$inverted}]] $x $y]
    if {$copy ne ""} {
      return [list $copy $inverted]
    }
  }

  # The entries store the head register with the core reset, so their input
  # of opcode bit 1 (stored bit 97) is that bit ANDed with a reset copy. The
  # reset term changes nothing in the patch, whose bit 0 and bit 3 gates
  # take the reset as well.
  set entry [one_net [lmap inst [entry_flops $channel 97] {$inst findITerm D}]]
  set gate [[driver_of $entry] getInst]
  set inputs [lsort [lmap iterm [$gate getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}
  }]]
  set opcode [lmap name $inputs {expr {$name in [same_signal $head_qn 1] ? $name : [continue]}}]
  set reset [lmap name $inputs {expr {$name in $resets ? $name : [continue]}}]
  if {![regexp {^AND2x} [[$gate getMaster] getName]] || [llength $opcode] != 1 || [llength $reset] != 1} {
    error "fix: opcode bit 1 of channel $channel reaches M4 in every copy, and the entries' input [$entry getName] is not it with the reset"
  }
  if {![low_wire [$entry getName]]} {
    error "fix: opcode bit 1 of channel $channel reaches M4 in every copy and at the entries' input [$entry getName]"
  }
  return [list $entry 0]
}

# Status 11 is ERR_DISABLED, and no other error sets bits 0 and 1 both, so
# a try-acquire (opcode bit 1) that meets them takes FAILED: bits 3 and 0
# cleared. Status bit 0's wire can reach M4, so bit 0 is cleared at a data
# input of the AND gate that drives it with the core reset. Bit 3's input is
# a copy of the core reset that reaches M6 or M7: its new AND takes the
# reset from another copy whose wire stays on M1 to M3, and the old one is
# trimmed. Opcode bit 1 and that reset copy are each taken through a spare
# inverter only where the point found is of the other polarity.
set sources [dict create]
foreach channel {0 1} {
  set bit0_pins [lmap inst [entry_flops $channel 100] {$inst findITerm D}]
  set bit1_pins [lmap inst [entry_flops $channel 101] {$inst findITerm D}]
  set bit3_pins [lmap inst [entry_flops $channel 103] {$inst findITerm D}]
  set bit1 [one_net $bit1_pins]
  set bit3 [one_net $bit3_pins]

  set bit0_gate [[driver_of [one_net $bit0_pins]] getInst]
  if {![regexp {^AND[23]x} [[$bit0_gate getMaster] getName]]} {
    error "fix: status bit 0 of channel $channel is driven by [[$bit0_gate getMaster] getName], not an AND gate"
  }
  set resets [same_signal $bit3]
  set data_pins [lmap iterm [$bit0_gate getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getNet] getName] ni $resets ? $iterm : [continue]}
  }]
  if {[llength $data_pins] != 2} {
    error "fix: the AND gate of status bit 0, channel $channel, has [llength $data_pins] inputs besides the reset"
  }
  lassign $data_pins kept_pin moved_pin
  set kept_data [$kept_pin getNet]
  set moved_data [$moved_pin getNet]
  lassign [opcode_bit1 $channel $resets] opcode inverted
  dict set sources "opcode bit 1, channel $channel" [list [$opcode getName] $inverted]

  set island [nearest_island [concat $data_pins $bit1_pins $bit3_pins [driver_of $opcode]]]
  dict set channel_islands $channel $island
  lassign [nearest_reset $bit3 $island] reset reset_inverted
  dict set sources "core reset on bit 3, channel $channel" [list [$reset getName] $reset_inverted]
  set try_nand [spare ${island}_nand2_0]
  set bit0_nand [spare ${island}_nand2_1]
  set keep_or [spare ${island}_or2_0]
  set bit0_and [spare ${island}_and2_0]
  set bit3_and [spare ${island}_and2_1]

  set try_clear [new_net fix_ingress${channel}_try_clear]
  set bit0_clear [new_net fix_ingress${channel}_bit0_clear]
  set keep [new_net fix_ingress${channel}_keep]
  set bit0_data [new_net fix_ingress${channel}_bit0_data]
  set status3 [new_net fix_ingress${channel}_status3]

  set try $opcode
  if {$inverted} {
    set inverter [spare ${island}_inv_0]
    set try [new_net fix_ingress${channel}_try]
    move_pin [$inverter findITerm A] $opcode
    move_pin [$inverter findITerm Y] $try
  }
  if {$reset_inverted} {
    set reset_inverter [spare ${island}_inv_1]
    set reset_copy [new_net fix_ingress${channel}_reset]
    move_pin [$reset_inverter findITerm A] $reset
    move_pin [$reset_inverter findITerm Y] $reset_copy
    set reset $reset_copy
  }
  move_pin [$try_nand findITerm A] $bit1
  move_pin [$try_nand findITerm B] $try
  move_pin [$try_nand findITerm Y] $try_clear
  move_pin [$bit0_nand findITerm A] $kept_data
  move_pin [$bit0_nand findITerm B] $moved_data
  move_pin [$bit0_nand findITerm Y] $bit0_clear
  move_pin [$keep_or findITerm A] $bit0_clear
  move_pin [$keep_or findITerm B] $try_clear
  move_pin [$keep_or findITerm Y] $keep
  move_pin [$bit0_and findITerm A] $moved_data
  move_pin [$bit0_and findITerm B] $try_clear
  move_pin [$bit0_and findITerm Y] $bit0_data
  move_pin $moved_pin $bit0_data
  move_pin [$bit3_and findITerm A] $reset
  move_pin [$bit3_and findITerm B] $keep
  move_pin [$bit3_and findITerm Y] $status3
  foreach iterm $bit3_pins {
    move_pin $iterm $status3
  }
}
puts "fix: [llength $spares_used] spares used: $spares_used"

global_route -end_incremental

# An old net whose wire reaches M4 or above is not routed again. Where it
# only lost pins, its old wire is drawn back, since the incremental global
# route took it away, and trimmed at those pins (trim_wire). Every other
# old net whose pins changed must lie on M1 to M3, and is routed again whole
# on M2 and M3.
set trimmed [lmap name [dict keys $lost] {
  expr {![low_wire $name] && ![dict exists $gained $name] ? $name : [continue]}
}]
set rerouted [lmap name [lsort -unique [concat [dict keys $lost] [dict keys $gained]]] {
  expr {$name in $trimmed ? [continue] : $name}
}]
foreach name $rerouted {
  if {![low_wire $name]} {
    error "fix: old net $name gained a pin, and its wire reaches M4 or above"
  }
}
set removed_layers {}
foreach name $rerouted {
  lappend removed_layers {*}[steps_layers [dict get $start_steps $name]]
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set trimmed_steps [dict create]
foreach name $trimmed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  draw_wire $net [dict get $start_steps $name]
  lappend removed_layers {*}[trim_wire $net [dict get $lost $name]]
  dict set trimmed_steps $name [wire_steps [$net getWire]]
}
set removed_layers [lsort -unique $removed_layers]

# every other routed net held as special wires of its own shapes
set held [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $name in $rerouted || $name in $new_nets} {
    continue
  }
  dict set held $name [hold_wire $net]
}
puts "fix: [dict size $held] nets held, [llength $rerouted] old nets and [llength $new_nets] new nets to route"

# A call that ends with violations left goes on from its wires when called
# again, as the router says. Returns the violations left.
proc route_until_closed {top_layer} {
  for {set call 1} {$call <= 4 && ($call == 1 || [drt::detailed_route_num_drvs] > 0)} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
      -output_drc $::reports_dir/fix_route_drc.rpt -verbose 1
  }
  return [drt::detailed_route_num_drvs]
}

set route_violations [route_until_closed $top_patch_layer]

# Where violations are left, the islands of the channels whose new nets the
# router names in them are written down for the make rule, which tries the
# next nearest islands in their place.
if {$route_violations > 0} {
  set channel [open $reports_dir/fix_route_drc.rpt r]
  set text [read $channel]
  close $channel
  set blocked {}
  dict for {channel island} $channel_islands {
    if {[regexp "net:fix_ingress${channel}_" $text]} {
      lappend blocked $island
    }
  }
  set channel [open $results_dir/fix_blocked_islands w]
  puts $channel $blocked
  close $channel
  error "fix: $route_violations routing violations left at the patch of islands [join $blocked {, }]"
}

proc wire_layers {names} {
  set layers {}
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach path [wire_paths [wire_steps $wire]] {
      lappend layers {*}[lmap shape [path_shapes $path] {lindex $shape 0}]
    }
  }
  return [lsort -unique $layers]
}
dict for {name steps} $held {
  release_wire [$block findNet $name] $steps
}
set new_net_layers [wire_layers $new_nets]
set rerouted_layers [wire_layers $rerouted]

# checks: the held nets' wires as they were, every patched net in one
# piece, and no cell added, moved or resized
set faults {}
if {$route_violations > 0} {
  lappend faults "the router left $route_violations violations"
}
set moved_wires {}
dict for {name steps} $start_steps {
  if {$name in $rerouted} {
    continue
  }
  if {[dict exists $trimmed_steps $name]} {
    set steps [dict get $trimmed_steps $name]
  }
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_steps $wire] ne $steps} {
    lappend moved_wires $name
  }
}
if {[llength $moved_wires]} {
  lappend faults "wires of [llength $moved_wires] held nets changed: [lrange $moved_wires 0 9]"
}
foreach {label layers} [list "new wires" [concat $new_net_layers $rerouted_layers] "removed wires" $removed_layers] {
  set high [lmap layer $layers {expr {$layer in {M1 M2 M3 V1 V2} ? [continue] : $layer}}]
  if {[llength $high]} {
    lappend faults "$label on [lsort -unique $high]"
  }
}
# Shorts are looked for among the cells near the patched wires.
set patched [concat $rerouted $trimmed $new_nets]
set region [odb::Rect]
set first 1
foreach name $patched {
  set box [[[$block findNet $name] getWire] getBBox]
  if {$first} {
    $region init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set first 0
  } else {
    $region merge $box
  }
}
set nearby [lmap inst [$block getInsts] {
  set box [$inst getBBox]
  expr {[$box xMax] < [$region xMin] || [$box xMin] > [$region xMax] || [$box yMax] < [$region yMin] || [$box yMin] > [$region yMax] ? [continue] : $inst}
}]
# The router's own rule check over the patch's region, less the markers
# that name no patched net (the notch's obstruction against the supply
# straps, which the ECO revision has too)
set margin [expr {2 * [$block getDefUnits]}]
drt::check_drc -output_file $reports_dir/fix_drc.rpt -box [list [expr {[$region xMin] - $margin}] \
  [expr {[$region yMin] - $margin}] [expr {[$region xMax] + $margin}] [expr {[$region yMax] + $margin}]]
set channel [open $reports_dir/fix_drc.rpt r]
set markers [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*} [read $channel]]
close $channel
set patched_markers 0
foreach marker $markers {
  foreach source [regexp -all -inline {net:\S+} $marker] {
    if {[string range $source 4 end] in $patched} {
      lappend faults "rule check: [join [split $marker \n] {, }]"
      incr patched_markers
      break
    }
  }
}

foreach name $patched {
  set net [$block findNet $name]
  if {![net_in_one_piece $net]} {
    lappend faults "net $name is not in one piece"
  }
  set foreign [foreign_pins $net $nearby]
  if {[llength $foreign]} {
    lappend faults "net $name touches pins of other nets: [lrange $foreign 0 4]"
  }
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $start_places]} {
  lappend faults "cells added, moved or resized: [lrange $changed_cells 0 9]"
}

# The database is written before extraction, which drops the router's
# patches. No fill is taken out or put in.
save_stage 6_final
write_verilog $results_dir/6_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_stage 6_final
report_clock_tree 6_final
set after [fix_paths]

set report [open $reports_dir/fix_changes.rpt w]
puts $report "Metal-only fix against $start_db"
puts $report "islands passed over, the router having left violations at their patch: [expr {[llength $skipped_islands] ? [join $skipped_islands {, }] : {none}}]"
puts $report "spares used: [llength $spares_used]"
foreach name $spares_used {
  set inst [$block findInst $name]
  puts $report [format "  %-28s %s at %s" $name [[$inst getMaster] getName] [$inst getLocation]]
}
dict for {label source} $sources {
  lassign $source name inverted
  puts $report "$label: $name[expr {$inverted ? ", through a spare inverter" : ""}]"
}
puts $report "new nets: [llength $new_nets]"
puts $report "old nets routed again, their pins changed, with their layers before and after: [llength $rerouted]"
foreach name $rerouted {
  set old_layers [expr {[dict exists $start_steps $name] ? [steps_layers [dict get $start_steps $name]] : "none"}]
  puts $report [format "  %-24s %-28s %s" $name $old_layers [wire_layers [list $name]]]
}
puts $report "old nets trimmed at the pins that they lost: [llength $trimmed]"
foreach name $trimmed {
  puts $report "  $name"
}
puts $report "layers of the old nets' removed wires: $removed_layers"
puts $report "nets held: [dict size $held], wires changed among them: [llength $moved_wires]"
puts $report "cells added, moved or resized: [llength $changed_cells]"
puts $report "layers of the new nets' wires: $new_net_layers"
puts $report "layers of the old nets' new wires: $rerouted_layers"
puts $report "rule check over the patch: $patched_markers markers on patched nets, [llength $markers] in all"
puts $report ""
puts $report [format "%-26s %10s %10s %10s %10s" "worst slack, ps" "setup SS" "hold FF" "setup SS" "hold FF"]
puts $report [format "%-26s %21s %21s" "" "ECO revision" "fix"]
dict for {label slacks} $before {
  puts $report [format "%-26s %10.1f %10.1f %10.1f %10.1f" $label {*}$slacks {*}[dict get $after $label]]
}
close $report
set channel [open $reports_dir/fix_changes.rpt r]
puts [read $channel]
close $channel

# The channel budgets are sign-off's to judge, whose port delays follow the
# tree in its own way: on the 1.2 ECO revision this session reads -3.4 ps on
# the channel paths where sign-off reads +33. So the fix must not take more
# than 1 ps from them, and the patched paths must meet.
dict for {label slacks} $after {
  lassign $slacks setup hold
  lassign [dict get $before $label] setup_before hold_before
  if {$label eq "channels"} {
    if {$setup < $setup_before - 1.0 || $hold < $hold_before - 1.0} {
      lappend faults "channel paths lose slack: setup $setup_before to $setup ps, hold $hold_before to $hold ps"
    }
  } elseif {$setup < 0 || $hold < 0} {
    lappend faults "$label misses: setup $setup ps, hold $hold ps"
  }
}
foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  error "fix: [llength $faults] faults"
}
