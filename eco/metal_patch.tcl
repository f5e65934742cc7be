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

# The paths of a wire that served only the given pins, taken away. A path
# goes only where the rest still joins every kept pin, and only wires on M1
# and M2 and vias up to V2 go. Metal above that served only those pins
# stays as a dead stub joined to the net, so nothing above M3 changes and no
# via's enclosure is left alone.
# Returns the layers of the shapes taken away.
proc trim_wire {net lost_iterms} {
  set paths [wire_paths [wire_steps [$net getWire]]]
  set count [llength $paths]
  set lost_shapes [concat {*}[lmap iterm $lost_iterms {iterm_shapes $iterm}]]
  set pins [lmap iterm [$net getITerms] {iterm_shapes $iterm}]
  for {set pin 0} {$pin < [llength $pins]} {incr pin} {
    set next(pin$pin) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    set shapes($i) [path_shapes [lindex $paths $i]]
    set live($i) 1
    set low($i) [path_is_low [lindex $paths $i]]
    set seeded($i) [shapes_touch $shapes($i) $lost_shapes]
    set next($i) {}
    for {set pin 0} {$pin < [llength $pins]} {incr pin} {
      if {[shapes_touch $shapes($i) [lindex $pins $pin]]} {
        lappend next($i) pin$pin
        lappend next(pin$pin) $i
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[shapes_touch $shapes($i) $shapes($j)]} {
        lappend next($i) $j
        lappend next($j) $i
      }
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {!$live($i) || !$low($i) || !$seeded($i)} {
        continue
      }
      set live($i) 0
      if {[llength [lsearch -all -glob [reached next live] pin*]] < [llength $pins]} {
        set live($i) 1
        continue
      }
      set changed 1
      foreach j $next($i) {
        set seeded($j) 1
      }
    }
  }
  set reached [reached next live]
  for {set i 0} {$i < $count} {incr i} {
    if {$live($i) && $i ni $reached} {
      error "metal patch: trimming [$net getName] leaves a piece of its wire apart"
    }
  }

  set steps {}
  set removed {}
  set defined {}
  for {set i 0} {$i < $count} {incr i} {
    if {$live($i)} {
      lappend steps {*}[lindex $paths $i]
      if {[shapes_touch $shapes($i) $lost_shapes]} {
        error "metal patch: a kept path of [$net getName] still touches a pin that it lost"
      }
    } else {
      lappend removed {*}[lmap shape $shapes($i) {lindex $shape 0}]
      foreach step [lindex $paths $i] {
        if {[lindex $step 0] in {point point_ext via tech_via}} {
          lappend defined [lindex $step 1]
        }
      }
    }
  }
  foreach step $steps {
    if {[lindex $step 0] in {junction short vwire} && [lindex $step 1] in $defined} {
      error "metal patch: trimming [$net getName] takes away a junction that a kept path starts from"
    }
  }
  odb::dbWire_destroy [$net getWire]
  draw_wire $net $steps
  return [lsort -unique $removed]
}

# The pins and live paths joined to the first pin, over the graph of paths
# and pins in the caller's arrays
proc reached {next_name live_name} {
  upvar $next_name next $live_name live
  set seen [dict create pin0 1]
  set frontier [list pin0]
  while {[llength $frontier]} {
    set frontier [lassign $frontier node]
    foreach other $next($node) {
      if {[dict exists $seen $other] || ([string is integer $other] && !$live($other))} {
        continue
      }
      dict set seen $other 1
      lappend frontier $other
    }
  }
  return [dict keys $seen]
}

# a path whose wires lie on M1 or M2 and whose vias stop at M3
proc path_is_low {path} {
  set layer ""
  set points 0
  foreach step $path {
    switch -- [lindex $step 0] {
      path {
        set layer [[lindex $step 1] getName]
        set points 0
      }
      point - point_ext {
        incr points
        if {$points > 1 && $layer ni {M1 M2}} {
          return 0
        }
      }
      via - tech_via {
        set via [lindex $step 2]
        if {[[$via getBottomLayer] getName] ni {M1 M2}} {
          return 0
        }
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
        set points 1
      }
      rect {
        if {$layer ni {M1 M2}} {
          return 0
        }
      }
      junction - short - vwire {
        return 0
      }
    }
  }
  return 1
}
