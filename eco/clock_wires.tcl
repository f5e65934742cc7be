# Clock wires held through the ECO's detailed routing. The router moves
# the wires of nets near the ones it routes, the clock trunk too, so each
# clock net stands as special wires of the same shapes while it works and
# gets back its own routed wire, step for step, afterwards.

# the path of a routed wire, as steps that draw_wire follows again
proc wire_steps {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set rule ""
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend steps [list path [$decoder getLayer] [$decoder getWireType] $rule]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } \
      $::odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $::odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } \
      $::odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } \
      $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } \
      $::odb::dbWireDecoder_RULE {
        lappend steps [list rule [$decoder getRule]]
      } \
      default {
        error "wire_steps: opcode $op not known"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

proc draw_wire {net steps} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        lassign $args layer type rule
        if {$rule ne ""} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $args value type
        $encoder newPath [dict get $junctions $value] $type
      }
      short {
        lassign $args value layer type
        $encoder newPathShort [dict get $junctions $value] $layer $type
      }
      vwire {
        lassign $args value layer type
        $encoder newPathVirtualWire [dict get $junctions $value] $layer $type
      }
      point {
        lassign $args id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $args id via
        dict set junctions $id [$encoder addVia $via]
      }
      tech_via {
        lassign $args id via
        dict set junctions $id [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm {*}$args
      }
      bterm {
        $encoder addBTerm {*}$args
      }
      rule {
      }
    }
  }
  $encoder end
}

# a routed net as special wires of the same shapes, which the router
# neither moves nor routes again; returns the wire's steps
proc hold_wire {net} {
  set wire [$net getWire]
  set steps [wire_steps $wire]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::dbWire_destroy $wire
  $net setSpecial
  return $steps
}

proc release_wire {net steps} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  draw_wire $net $steps
}
