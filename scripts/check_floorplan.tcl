# Holds a placed DEF of the slice or the top to its floorplan and scan plan:
# openroad -exit scripts/check_floorplan.tcl, with DEF_FILE, PLATFORM_DIR and,
# for the top, EXTRA_LEFS (the slice abstract) in the environment
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach extra_lef $::env(EXTRA_LEFS) {
    read_lef $extra_lef
  }
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set design [$block getName]
set units [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}

proc um {value} {
  return [expr {$value / double($::units)}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# The next link of a scan chain behind a net: a scan flop's SI or a
# block's scan_in, searched through the buffers and inverters that repair
# put on the net and the lock-up latches between clock branches, or else
# the output ports that the net reaches.
proc next_link {net} {
  set nets [list $net]
  set ports {}
  while {[llength $nets]} {
    set buffered {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {$pin eq "scan_in" && [[$inst getMaster] isBlock]} {
          return [list block $inst]
        }
        if {[regexp {^(BUF|INV|CKINV|HB|DLL)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend buffered [$out getNet]
            }
          }
        }
      }
    }
    set nets $buffered
  }
  if {[llength $ports]} {
    return [list ports $ports]
  }
  return {}
}

# Follows a chain from an input port to the output ports at its end.
# Returns those ports and the scan flops passed.
proc trace_chain {scan_in} {
  set net [[$::block findBTerm $scan_in] getNet]
  set flops 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_link $net] kind object
    switch -- $kind {
      ports {
        return [list $object $flops]
      }
      flop {
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      block {
        set net [[$object findITerm scan_out] getNet]
      }
      default {
        break
      }
    }
    if {$net eq "NULL"} {
      break
    }
  }
  return [list "" $flops]
}

set cells {}
set macros {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Outlines fixed at RTL freeze, in um: the slice's die, and the top's die
# with the corner of its notch
proc hold_outline {name actual frozen} {
  if {abs($actual - $frozen) > 0.0005} {
    lappend ::faults [format "%s is %.3f um, not the frozen %.3f um" $name $actual $frozen]
  }
}

if {$design eq "lqm_slice"} {
  set top_layer 6

  hold_outline "die width" [um [$die dx]] 54.108
  hold_outline "die height" [um [$die dy]] 105.300

  # utilization: cells, taps and macros over the core, 53% +/- 4
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  if {$utilization < 49.0 || $utilization > 57.0} {
    lappend faults [format "utilization %.1f%% is outside 49 to 57%%" $utilization]
  }

  # register files: three MY flush with the west core edge, three R0 flush
  # with the east one
  set west 0
  set east 0
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box xMin] == [$core xMin] && $orient eq "MY"} {
      incr west
    } elseif {[$box xMax] == [$core xMax] && $orient eq "R0"} {
      incr east
    } else {
      lappend faults "[$inst getName] is $orient at x [um [$box xMin]], not in a column"
    }
  }
  if {$west != 3 || $east != 3} {
    lappend faults "columns hold $west west and $east east register files, not 3 and 3"
  }

  # keep-out: no cell within 1.08 um of a register file's sides
  set halo [expr {round(1.08 * $units)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
    foreach cell $cells {
      if {[overlaps [$cell getBBox] $keep_out]} {
        lappend faults "[$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }

  # signal pins on the north edge, in its east half
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] != [$die yMax]} {
        lappend faults "pin [$bterm getName] is not on the north edge"
      } elseif {[$box xMin] < $die_middle} {
        lappend faults "pin [$bterm getName] is west of the middle of the north edge"
      }
    }
  }

  set chains {scan_in scan_out}
} else {
  set top_layer 7

  # The notch is the hard placement blockage in the north-east corner.
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    lappend faults "no placement blockage covers the notch"
    set notch [odb::Rect]
    $notch init [$die xMax] [$die yMax] [$die xMax] [$die yMax]
  }

  hold_outline "die width" [um [$die dx]] 355.644
  hold_outline "die height" [um [$die dy]] 639.900
  hold_outline "notch west edge" [um [$notch xMin]] 86.832
  hold_outline "notch south edge" [um [$notch yMin]] 138.240

  # wires: every routing layer obstructed over the notch
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin] &&
        [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
      lappend faults "[$layer getName] is open over the notch"
    }
  }

  # cells: none in the notch
  foreach inst [concat $cells $macros] {
    if {[overlaps [$inst getBBox] $notch]} {
      lappend faults "[$inst getName] lies in the notch"
    }
  }

  # slices: four up the vertical leg and four along the horizontal one, all
  # R0, with channels of at most 12 um to each other and to the elbow, and
  # corridors of at least 25 um on the notch sides
  set vertical {}
  set horizontal {}
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      lappend faults "no u_slice$index"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "u_slice$index is [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$notch xMin] && [$box yMin] >= [$notch yMin]} {
      lappend vertical [list [$box yMin] [$box yMax] [$box xMax] u_slice$index]
    } elseif {[$box yMax] <= [$notch yMin] && [$box xMin] >= [$notch xMin]} {
      lappend horizontal [list [$box xMin] [$box xMax] [$box yMax] u_slice$index]
    } else {
      lappend faults "u_slice$index lies in neither leg"
    }
  }
  set channel_limit [expr {round(12.0 * $units)}]
  foreach leg {vertical horizontal} start [list [$notch yMin] [$notch xMin]] corridor_edge [list [$notch xMin] [$notch yMin]] {
    set members [lsort -integer -index 0 [set $leg]]
    if {[llength $members] != 4} {
      lappend faults "the $leg leg holds [llength $members] slices"
    }
    set previous_end $start
    foreach member $members {
      lassign $member low high side name
      if {$low - $previous_end > $channel_limit} {
        lappend faults [format "the channel before %s is %.2f um" $name [um [expr {$low - $previous_end}]]]
      }
      if {$corridor_edge - $side < round(25.0 * $units)} {
        lappend faults [format "the corridor beside %s is %.2f um" $name [um [expr {$corridor_edge - $side}]]]
      }
      set previous_end $high
    }
  }

  # pins: requests, clock, reset and scan on the elbow's west edge,
  # responses on the south edge east of the elbow, APB on the north edge of
  # the vertical leg, and none on the notch
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match rsp* $name]} {
        set placed [expr {[$box yMin] == [$die yMin] && $x >= [$notch xMin]}]
      } elseif {[string match apb_* $name]} {
        set placed [expr {[$box yMax] == [$die yMax] && $x <= [$notch xMin]}]
      } else {
        set placed [expr {[$box xMin] == [$die xMin] && $y <= [$notch yMin]}]
      }
      if {!$placed} {
        lappend faults "pin $name is off its edge"
      }
    }
  }

  set chains {}
  foreach index {0 1 2 3 4 5 6 7 8 9} {
    lappend chains scan_in\[$index\] scan_out\[$index\]
  }
}

# layers: no signal pin above the top routing layer, and the slice's
# supply pins on M6
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend faults "pin [$bterm getName] is on $layer"
      } elseif {$supply && $design eq "lqm_slice" && $layer ne "M6"} {
        lappend faults "supply pin [$bterm getName] is on $layer"
      }
    }
  }
}
# The top's M8 and M9 mesh lies above its signal layers by design.
foreach net [expr {$design eq "lqm_slice" ? [$block getNets] : {}}] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_layer} {
        lappend faults "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}

# scan: each chain from its input to its own output, through every scan flop
set scan_flops [llength [lmap cell $cells {expr {[[$cell getMaster] findMTerm SI] ne "NULL" ? 1 : [continue]}}]]
set chained 0
foreach {scan_in scan_out} $chains {
  lassign [trace_chain $scan_in] reached flops
  if {$scan_out ni $reached} {
    lappend faults "the chain from $scan_in ends at '$reached' after $flops flops, not at $scan_out"
  }
  incr chained $flops
}
if {$scan_flops == 0 || $chained != $scan_flops} {
  lappend faults "the chains hold $chained of $scan_flops scan flops"
}

puts [format "floorplan of %s: die %.2f x %.2f um, %d of %d scan flops on %d chains" \
  $design [um [$die dx]] [um [$die dy]] $chained $scan_flops [expr {[llength $chains] / 2}]]
foreach fault [lrange $faults 0 29] {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "floorplan check failed: [llength $faults] faults"
  exit 1
}
puts "floorplan check passed"
