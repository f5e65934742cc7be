# Spare cells for metal-only fixes
#
# Each island is one kit of gates and a free flop beside the registers of
# one unit, with every input on the island's own tie-low cell and every
# output open. Names start with spare_, which is how our own checks and
# counts find them.

set spare_kit {
  inv   INVx2_ASAP7_75t_L     2
  buf   BUFx2_ASAP7_75t_L     1
  nand2 NAND2xp5_ASAP7_75t_L  2
  nor2  NOR2xp33_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L    2
  or2   OR2x2_ASAP7_75t_L     1
  nand3 NAND3xp33_ASAP7_75t_L 1
  aoi21 AOI21xp5_ASAP7_75t_L  1
  oai21 OAI21xp5_ASAP7_75t_L  1
  aoi22 AOI22xp5_ASAP7_75t_L  1
  xor2  XOR2xp5_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_L  1
}

# Place of the register nearest the mean place of the registers whose
# names, without escapes, match any of the patterns. A unit that spans both
# corridors has its mean place in the notch, and an island there was carried
# 26 um out of it by legalization.
proc register_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend places [list $x $y]
        break
      }
    }
  }
  set count [llength $places]
  if {$count == 0} {
    error "spares: no register matches $patterns"
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set nearest [lindex [lsort -real -index 0 [lmap place $places {
    list [expr {abs([lindex $place 0] - $mean_x) + abs([lindex $place 1] - $mean_y)}] {*}$place
  }]] 0]
  return [list [lindex $nearest 1] [lindex $nearest 2] $count]
}

# The island goes down as two rows of cells from the registers' mean place;
# legalization then finds free sites nearby. Gates are dont_touch so that
# repair leaves them alone. The flop is not, since a dont_touch flop stops
# the clock tree builder, and its clock pin is tied so the tree never sees
# it as a sink.
proc add_spare_island {island patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [register_centre $patterns] centre_x centre_y registers

  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie [odb::dbInst_create $block $tie_master spare_${island}_tie]
  set tie_net [odb::dbNet_create $block spare_${island}_tie_lo]
  [$tie findITerm L] connect $tie_net

  set cells [list $tie]
  foreach {kind master_name count} $::spare_kit {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  $tie_net setDoNotTouch 1

  set row_height [[lindex $cells 0] getMaster]
  set row_height [$row_height getHeight]
  set x $centre_x
  set row 0
  foreach inst $cells {
    if {$row == 0 && [llength $cells] > 1 && $inst eq [lindex $cells [expr {[llength $cells] / 2}]]} {
      set x $centre_x
      set row 1
    }
    $inst setLocation $x [expr {$centre_y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return [list $island [llength $cells] $registers]
}

proc add_spare_islands {islands} {
  foreach {island patterns} $islands {
    lassign [add_spare_island $island $patterns] name cells registers
    puts "spares: island $name, $cells cells beside $registers registers"
  }
  global_connect
}
