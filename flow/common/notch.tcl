# The notch's south-west corner in um: the hard blockage that reaches the
# die's north-east corner
proc notch_corner {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    }
  }
  error "no notch blockage"
}

# Moves every placed cell that overlaps the notch straight out of it, over
# the nearer edge, and returns the number moved and the largest move in um
proc clear_notch {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  lassign [notch_corner] notch_x notch_y
  set left [expr {round($notch_x * $units)}]
  set bottom [expr {round($notch_y * $units)}]
  set moved 0
  set largest 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set across [expr {[$box xMax] - $left}]
    set down [expr {[$box yMax] - $bottom}]
    if {$across <= 0 || $down <= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$across <= $down} {
      $inst setLocation [expr {$x - $across}] $y
    } else {
      $inst setLocation $x [expr {$y - $down}]
    }
    incr moved
    set largest [expr {max($largest, min($across, $down))}]
  }
  return [list $moved [expr {$largest / double($units)}]]
}
