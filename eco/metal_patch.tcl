# Wires of a metal-only patch: a routed wire as shapes, the branches that
# only served pins a net has lost, and the check that a net is in one piece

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

# Paths of a net's steps that served only the given pins. Starting at the
# shapes on those pins, a path goes when it lies on the given layers,
# touches no kept pin, and the paths that stay still form one piece with
# the kept pins. Wire above those layers stays, joined to the rest of the
# net, so that its masks hold. What remains must touch none of the lost
# pins.
proc prune_paths {net steps lost_iterms layers} {
  set paths [wire_paths $steps]
  foreach path $paths {
    if {[lindex $path 0 0] ne "path"} {
      error "metal patch: [$net getName] has a [lindex $path 0 0] step, which pruning does not follow"
    }
  }
  set shapes [lmap path $paths {path_shapes $path}]
  set lost_pins [lmap iterm $lost_iterms {iterm_shapes $iterm}]
  set count [llength $paths]

  # pins that the old wire reached and that stay on the net
  set kept_pins {}
  foreach iterm [$net getITerms] {
    if {$iterm in $lost_iterms} {
      continue
    }
    set pin [iterm_shapes $iterm]
    foreach shape $shapes {
      if {[shapes_touch $shape $pin]} {
        lappend kept_pins $pin
        break
      }
    }
  }
  set pieces [concat $shapes $kept_pins]
  set total [llength $pieces]
  set neighbours [dict create]
  for {set i 0} {$i < $total} {incr i} {
    dict set neighbours $i {}
  }
  for {set i 0} {$i < $total} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      if {[shapes_touch [lindex $pieces $i] [lindex $pieces $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }

  set candidates {}
  for {set i 0} {$i < $count} {incr i} {
    foreach pin $lost_pins {
      if {[shapes_touch [lindex $shapes $i] $pin]} {
        lappend candidates $i
      }
    }
  }
  # A via that meets a lost pin only below keeps its upper enclosure as a
  # patch of metal, so that the cut takes out the via and the wire above it
  # stays as it was, spacing and area included.
  set patched [dict create]
  foreach i [lsort -unique $candidates] {
    set patch [via_top_patch [lindex $paths $i]]
    if {$patch eq ""} {
      continue
    }
    set top [path_shapes $patch]
    if {![llength [lmap pin $lost_pins {expr {[shapes_touch $top $pin] ? 1 : [continue]}}]]} {
      dict set patched $i $patch
    }
  }
  set candidates [lmap i $candidates {expr {[dict exists $patched $i] ? [continue] : $i}}]

  set removed [dict create]
  while {[llength $candidates]} {
    set candidates [lassign $candidates i]
    if {[dict exists $removed $i] || [dict exists $patched $i]} {
      continue
    }
    if {[llength [lmap shape [lindex $shapes $i] {expr {[lindex $shape 0] in $layers ? [continue] : 1}}]]} {
      continue
    }
    if {[llength [lmap j [dict get $neighbours $i] {expr {$j >= $count ? $j : [continue]}}]]} {
      continue
    }
    dict set removed $i 1
    if {![in_one_piece $neighbours $total $removed]} {
      dict unset removed $i
      continue
    }
    lappend candidates {*}[lmap j [dict get $neighbours $i] {expr {$j < $count ? $j : [continue]}}]
  }

  # A cut can leave a via's enclosure alone on its layer, under the layer's
  # minimum area. The cut piece of wire beside it then comes back, since it
  # was the net's own and keeps its spacing. A via never comes back, since
  # its other enclosure would be left alone in turn.
  set restoring 1
  while {$restoring} {
    set restoring 0
    foreach i [dict keys $removed] {
      set shape [lindex $shapes $i]
      if {[llength [lsort -unique [lmap piece $shape {lindex $piece 0}]]] > 1} {
        continue
      }
      if {[llength [lmap pin $lost_pins {expr {[shapes_touch $shape $pin] ? 1 : [continue]}}]]} {
        continue
      }
      foreach piece $shape {
        set layer [[ord::get_db_tech] findLayer [lindex $piece 0]]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set kept_here {}
        for {set j 0} {$j < $count} {incr j} {
          if {![dict exists $removed $j]} {
            lappend kept_here {*}[lmap other [lindex $shapes $j] {expr {[lindex $other 0] eq [lindex $piece 0] ? $other : [continue]}}]
          }
        }
        set area [piece_area $kept_here $piece]
        set units [[ord::get_db_block] getDefUnits]
        if {$area > 0 && $area < [$layer getArea] * $units * $units} {
          dict unset removed $i
          set restoring 1
          break
        }
      }
    }
  }

  set kept_steps {}
  set kept_shapes {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $patched $i]} {
      lappend kept_steps {*}[dict get $patched $i]
      lappend kept_shapes {*}[path_shapes [dict get $patched $i]]
    } elseif {![dict exists $removed $i]} {
      lappend kept_steps {*}[lindex $paths $i]
      lappend kept_shapes {*}[lindex $shapes $i]
    }
  }
  foreach pin $lost_pins iterm $lost_iterms {
    if {[shapes_touch $kept_shapes $pin]} {
      error "metal patch: [$net getName] still reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] after pruning"
    }
  }
  return [list $kept_steps [expr {[dict size $removed] + [dict size $patched]}] $count]
}

# A path that is one via at one point, as a path of its upper enclosure
# alone; empty for any other path
proc via_top_patch {path} {
  if {[llength $path] != 3} {
    return ""
  }
  lassign $path opening point via_step
  if {[lindex $opening 0] ne "path" || [lindex $point 0] ni {point point_ext} || [lindex $via_step 0] ni {via tech_via}} {
    return ""
  }
  lassign $point kind id x y
  set via [lindex $via_step 2]
  set top [$via getTopLayer]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq [$top getName]} {
      return [list [list path $top [lindex $opening 2] ""] [list point $id $x $y] \
        [list rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return ""
}

# Area, as the bounding box, of the shapes of one layer that join the given
# shape through each other; 0 if none touches it
proc piece_area {shapes start} {
  set reached {}
  set frontier [list $start]
  set found 0
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach shape $shapes {
      if {$shape ni $reached && [shapes_touch [list $current] [list $shape]]} {
        lappend reached $shape
        lappend frontier $shape
        set found 1
      }
    }
  }
  if {!$found} {
    return 0
  }
  set x1 [tcl::mathfunc::min {*}[lmap shape $reached {lindex $shape 1}]]
  set y1 [tcl::mathfunc::min {*}[lmap shape $reached {lindex $shape 2}]]
  set x2 [tcl::mathfunc::max {*}[lmap shape $reached {lindex $shape 3}]]
  set y2 [tcl::mathfunc::max {*}[lmap shape $reached {lindex $shape 4}]]
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

# whether the pieces that are not removed form one piece
proc in_one_piece {neighbours total removed} {
  set start ""
  for {set i 0} {$i < $total} {incr i} {
    if {![dict exists $removed $i]} {
      set start $i
      break
    }
  }
  if {$start eq ""} {
    return 1
  }
  set reached [dict create $start 1]
  set frontier [list $start]
  while {[llength $frontier]} {
    set frontier [lassign $frontier i]
    foreach j [dict get $neighbours $i] {
      if {![dict exists $reached $j] && ![dict exists $removed $j]} {
        dict set reached $j 1
        lappend frontier $j
      }
    }
  }
  return [expr {[dict size $reached] + [dict size $removed] == $total}]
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
