# Wires of a metal-only patch as shapes, for the checks that a patched net is
# in one piece and touches no other net's pin

# The wire's steps cut into paths, each a list of steps from its opening
# path, junction, short or vwire step.
proc wire_paths {steps} {
  set paths {}
  set path {}
  foreach step $steps {
    if {[lindex $step 0] in {path junction short vwire} && [llength $path]} {
      lappend paths $path
      set path {}
    }
    lappend path $step
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc other_layer {via layer} {
  set bottom [$via getBottomLayer]
  set top [$via getTopLayer]
  return [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
}

# The shapes of one path as {layer x1 y1 x2 y2}. Our wires hold no
# junctions into other paths; a path that has one is refused.
proc path_shapes {path} {
  set shapes {}
  set layer ""
  set width 0
  set last ""
  foreach step $path {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        set layer [lindex $args 0]
        set width [$layer getWidth]
        if {[lindex $args 2] ne ""} {
          set width [[[lindex $args 2] getLayerRule $layer] getWidth]
        }
      }
      point - point_ext {
        lassign $args id x y ext
        if {$ext eq ""} {
          set ext [expr {$width / 2}]
        }
        if {$last ne ""} {
          lassign $last x0 y0 ext0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            lappend shapes [list [$layer getName] [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] [expr {$y - $half}] \
              [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}]]
          } else {
            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] \
              [expr {$x + $half}] [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}]]
          }
        }
        set last [list $x $y $ext]
      }
      via - tech_via {
        lassign $args id via
        lassign $last x y
        lappend shapes {*}[via_boxes $via $x $y]
        set layer [other_layer $via $layer]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      rect {
        lassign $last x y
        lassign $args x1 y1 x2 y2
        lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      iterm - bterm - rule {
      }
      default {
        error "metal patch: a $kind step in a path is not handled"
      }
    }
  }
  return $shapes
}

proc shapes_touch {first second} {
  foreach a $first {
    lassign $a layer x1 y1 x2 y2
    foreach b $second {
      lassign $b other u1 v1 u2 v2
      if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# pin shapes of an instance terminal, in the die's coordinates
proc iterm_shapes {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      lappend shapes [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Shapes of a net's wire touch every one of its pins, and form one piece.
proc net_in_one_piece {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set pieces [lmap path [wire_paths [wire_steps $wire]] {path_shapes $path}]
  foreach iterm [$net getITerms] {
    lappend pieces [iterm_shapes $iterm]
  }
  set reached [list 0]
  set frontier [list 0]
  while {[llength $frontier]} {
    set frontier [lassign $frontier i]
    for {set j 0} {$j < [llength $pieces]} {incr j} {
      if {$j ni $reached && [shapes_touch [lindex $pieces $i] [lindex $pieces $j]]} {
        lappend reached $j
        lappend frontier $j
      }
    }
  }
  return [expr {[llength $reached] == [llength $pieces]}]
}

# Pins of other nets that a net's wire touches, among the given instances
proc foreign_pins {net instances} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [concat {*}[lmap path [wire_paths [wire_steps $wire]] {path_shapes $path}]]
  set touched {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[shapes_touch $shapes [iterm_shapes $iterm]]} {
        lappend touched [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $touched
}
