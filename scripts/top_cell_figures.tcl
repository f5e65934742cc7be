# Hold buffers by what they drive and their chains, buffers, clock tree
# cells, lock-up latches and the cell area of a routed level, spares counted
# apart, from its DEF. With AREA_LIMIT (um2) it fails where the cell area,
# spares included, is over it:
#   DEF_FILE=... LEF_FILES="..." [AREA_LIMIT=...] openroad -exit scripts/top_cell_figures.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# what a cell's output drives: a flop's SI or D, another hold buffer, a
# lock-up latch, or anything else
proc load_kind {inst} {
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [[$load getMTerm] getName]
      set load_inst [$load getInst]
      if {[string match hold* [$load_inst getName]]} {
        lappend kinds buffer
      } elseif {$pin in {SI D} && [regexp {^(SDF|DFF)} [[$load_inst getMaster] getName]]} {
        lappend kinds $pin
      } elseif {[string match DLL* [[$load_inst getMaster] getName]]} {
        lappend kinds lockup
      } else {
        lappend kinds other
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      lappend kinds other
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} {
    return $kinds
  }
  return mixed
}

set counts [dict create hold 0 hold_SI 0 hold_D 0 hold_buffer 0 hold_lockup 0 hold_other 0 hold_mixed 0 \
  buffers 0 lockups 0 clock_cells 0]
set hold_area 0.0
set units [$block getDefUnits]
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
    dict incr counts buffers
  }
  if {[string match DLL* $master_name]} {
    dict incr counts lockups
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    dict incr counts hold_[load_kind $inst]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
}

# clock tree cells: every cell that drives a clock net
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
}
dict set counts clock_cells [llength [lsort -unique $drivers]]

puts [format "hold buffers %d (%.1f um2): SI %d, D %d, another hold buffer %d, lock-up latch %d, other %d, mixed %d" \
  [dict get $counts hold] $hold_area [dict get $counts hold_SI] [dict get $counts hold_D] \
  [dict get $counts hold_buffer] [dict get $counts hold_lockup] [dict get $counts hold_other] \
  [dict get $counts hold_mixed]]
puts [format "buffers and inverters %d, clock tree cells %d, lock-up latches %d, spare cells apart %d" \
  [dict get $counts buffers] [dict get $counts clock_cells] [dict get $counts lockups] $spares]

# Chains of hold buffers: each chain counted once, from the buffer whose
# output drives no other hold buffer back to the first, with what starts it
# and what it ends at. Those of more than two are listed.
proc single_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc hold_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        return [$driver getInst]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      return [$bterm getName]
    }
  }
  return ""
}

set lengths {}
set long_chains {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [load_kind $inst] eq "buffer"} {
    continue
  }
  set length 1
  set first $inst
  while {[set driver [hold_driver $first]] ne "" && [info commands $driver] ne "" \
    && [string match hold* [$driver getName]]} {
    set first $driver
    incr length
  }
  dict incr lengths $length
  if {$length > 2} {
    set loads [lmap iterm [[single_output_net $inst] getITerms] {
      expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    set start [expr {$driver eq "" ? "nothing" : ([info commands $driver] eq "" ? "port $driver" : [$driver getName])}]
    lappend long_chains [format "  %d from %s to %s" $length $start [lindex $loads 0]]
  }
}
puts "hold chains by length: [join [lmap {length count} [lsort -integer -stride 2 -index 0 $lengths] {format "%d:%d" $length $count}] {, }]"
foreach line $long_chains {
  puts "hold chain$line"
}

# cell area as sign-off counts it, standard cells without taps and fill,
# spares included
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts [format "cell area %.1f um2, spares included" $cell_area]
if {[info exists ::env(AREA_LIMIT)] && $cell_area > $::env(AREA_LIMIT)} {
  puts [format "FAULT: cell area %.1f um2 is over the limit of %s um2" $cell_area $::env(AREA_LIMIT)]
  exit 1
}

# Chain 8 hop by hop: whether the two flops share a leaf net of the tree,
# whether a lock-up latch stands between them, and whether a buffer does
proc next_scan_flop {net} {
  set front [list [list $net {}]]
  while {[llength $front]} {
    set next_front {}
    foreach entry $front {
      lassign $entry net through
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst] $through]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match DLL* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
          lappend next_front [list [[$inst findITerm Q] getNet] [concat $through latch]]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          lappend next_front [list [[$inst findITerm Y] getNet] [concat $through buffer]]
        }
      }
    }
    set front $next_front
  }
  return [list "" {}]
}

set hops [dict create]
set launch ""
set chain_port [$block findBTerm {scan_in[8]}]
set net [expr {$chain_port eq "NULL" ? "" : [$chain_port getNet]}]
while {$net ne ""} {
  lassign [next_scan_flop $net] capture through
  if {$capture eq ""} {
    break
  }
  if {$launch ne ""} {
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet] ? "one leaf" : "two leaves"}]
    set latched [expr {"latch" in $through ? "latch" : "no latch"}]
    set buffered [expr {"buffer" in $through ? "buffered" : "direct"}]
    dict incr hops "$same, $latched, $buffered"
  }
  set launch $capture
  set net [[$capture findITerm QN] getNet]
}
dict for {kind count} $hops {
  puts "chain 8 hops on $kind: $count"
}
