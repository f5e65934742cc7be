# Leaves of the top's ungated registers before and after two of them swap
# places, which must come to the same count
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/leaf_clusters.tcl

if {$ungated_leaf_size <= 0} {
  puts "FAULT: no leaf size, the settings give ungated_leaf_size $ungated_leaf_size"
  exit 1
}

load_stage 4_place
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set units [$block getDefUnits]
set root [[$block findBTerm core_clk] getNet]

# Registers of each leaf by the leaf's name, as the nets have them
proc leaf_members {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ungated_leaf_buffer_* [$inst getName]]} {
      continue
    }
    set names {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend names [[$iterm getInst] getName]
      }
    }
    dict set members [$inst getName] [lsort $names]
  }
  return $members
}

set registers [ungated_clock_pins core_clk]
set before [insert_ungated_leaves core_clk $ungated_leaf_size]
set members_before [leaf_members]
set leaf_of {}
dict for {leaf names} $members_before {
  foreach name $names {
    dict set leaf_of $name $leaf
  }
}

# leaves out again
foreach leaf [dict keys $members_before] {
  set inst [$block findInst $leaf]
  set net [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength [ungated_clock_pins core_clk]] != [llength $registers]} {
  puts "FAULT: [llength [ungated_clock_pins core_clk]] ungated registers back on core_clk, not [llength $registers]"
  exit 1
}

# Two placed flops of one cell 2 to 5 um apart, under different leaves
# where such a pair exists, so that the swap moves registers between leaves
set flops [lsort -real -index 0 [lmap register $registers {
  set inst [[lindex $register 3] getInst]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  list [expr {$x / double($units)}] [expr {$y / double($units)}] $inst
}]]
set pair {}
foreach first $flops {
  lassign $first x y one
  foreach second [lrange $flops [expr {[lsearch -exact $flops $first] + 1}] end] {
    lassign $second other_x other_y other
    if {$other_x - $x > 5.0} {
      break
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < 2.0 || $distance > 5.0 || [$one getMaster] ne [$other getMaster]} {
      continue
    }
    set apart [expr {[dict get $leaf_of [$one getName]] ne [dict get $leaf_of [$other getName]]}]
    if {![llength $pair] || ($apart && ![lindex $pair 3])} {
      set pair [list $one $other $distance $apart]
    }
  }
  if {[llength $pair] && [lindex $pair 3]} {
    break
  }
}
if {![llength $pair]} {
  puts "FAULT: no two flops of one cell 2 to 5 um apart among the ungated registers"
  exit 1
}

# swap
lassign $pair one other distance apart
lassign [$one getLocation] one_x one_y
lassign [$other getLocation] other_x other_y
set one_orient [$one getOrient]
$one setOrient [$other getOrient]
$one setLocation $other_x $other_y
$other setOrient $one_orient
$other setLocation $one_x $one_y
if {[catch {check_placement -verbose} message]} {
  puts "FAULT: the swap left the placement illegal: $message"
  exit 1
}

set after [insert_ungated_leaves core_clk $ungated_leaf_size]
set members_after [leaf_members]
set changed [llength [lmap leaf [dict keys $members_after] {
  expr {[dict exists $members_before $leaf] && [dict get $members_before $leaf] eq [dict get $members_after $leaf]
    ? [continue] : $leaf}
}]]
puts [format "leaf_cluster_swap: %d leaves before %s and %s (%s, %.2f um apart, %s) swap places, %d after, %d with other registers" \
  [llength $before] [$one getName] [$other getName] [[$one getMaster] getName] $distance \
  [expr {$apart ? "under two leaves" : "under one leaf"}] [llength $after] $changed]
puts "leaf_cluster_swap: registers a leaf before [lsort -integer $before]"
puts "leaf_cluster_swap: registers a leaf after  [lsort -integer $after]"
if {[llength $before] != [llength $after]} {
  puts "FAULT: the swap changed the leaf count from [llength $before] to [llength $after]"
  exit 1
}
