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
