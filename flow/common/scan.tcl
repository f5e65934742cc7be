# Scan by odb: flop swap after the floorplan, stitching after global placement

# Synchronizer stages stay off the chains, so that each first stage feeds
# only its second stage. The reset synchronizers' DFFASRHQN have no twin
# and stay plain.
set scan_skip_patterns {*first_stage* *second_stage*}

proc scan_skipped {name} {
  foreach pattern $::scan_skip_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# DFFHQNxN becomes SDFHxN (DFFLQNxN becomes SDFLxN) under the same name, so
# that register names still pair with the RTL. SE goes to scan_en, SI stays
# open until the chain is stitched.
proc swap_scan_flops {scan_en} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
      continue
    }
    set name [$inst getName]
    if {[scan_skipped $name]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept [llength $kept] synchronizer stages off the chain"
  return $swapped
}

# Scan flops, optionally only those clocked by one clock
proc scan_flops {{clock ""}} {
  set block [ord::get_db_block]
  if {$clock ne ""} {
    set names [lmap cell [all_registers -clock $clock -cells] {get_full_name $cell}]
    set found {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst findITerm SI] ne "NULL"} {
        lappend found $inst
      }
    }
    return $found
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Scan flops in columns of column_width um taken east to west, down and up
# in turn. Returns the column count and the ordered flops.
proc serpentine_order {column_width flops_to_order} {
  set units [[ord::get_db_block] getDefUnits]
  set step [expr {round($column_width * $units)}]

  set flops {}
  foreach inst $flops_to_order {
    lassign [$inst getLocation] x y
    lappend flops [list [expr {-($x / $step)}] $y $inst]
  }

  set columns [lsort -integer -unique [lmap flop $flops {lindex $flop 0}]]
  set ordered {}
  set downward 1
  foreach column $columns {
    set members [lsearch -all -inline -index 0 -integer $flops $column]
    if {$downward} {
      set members [lsort -integer -decreasing -index 1 $members]
    } else {
      set members [lsort -integer -increasing -index 1 $members]
    }
    lappend ordered {*}[lmap member $members {lindex $member 2}]
    set downward [expr {!$downward}]
  }
  return [list [llength $columns] $ordered]
}

# One chain through the given scan flops in serpentine order, from scan_in
# to scan_out. SDFH has only QN, so every stage inverts the shifted data.
proc stitch_scan_chain {scan_in scan_out column_width flops_to_stitch} {
  if {![llength $flops_to_stitch]} {
    error "scan: no scan flops for $scan_out"
  }
  lassign [serpentine_order $column_width $flops_to_stitch] column_count ordered
  return [connect_scan_chain $scan_in $scan_out $ordered {} "in $column_count columns"]
}

# One chain whose flops are grouped by the net on their clock pin, that is
# by clock gate, since the tree keeps each gate's flops on one branch. Each
# group is taken in serpentine order, and the groups follow one another from
# scan_in, the nearest end of a group first. A hop between groups crosses
# branches of the tree, so it gets a lock-up latch and half a shift period
# of hold.
proc stitch_scan_chain_by_branch {scan_in scan_out column_width flops_to_stitch} {
  if {![llength $flops_to_stitch]} {
    error "scan: no scan flops for $scan_out"
  }
  set block [ord::get_db_block]

  set groups [dict create]
  foreach inst $flops_to_stitch {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set sorted {}
  dict for {clock_net members} $groups {
    lappend sorted [lindex [serpentine_order $column_width $members] 1]
  }
  set port_box [[$block findBTerm $scan_in] getBBox]
  set start [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  # In functional mode scan_out shows the chain's last register, so the
  # chain must end at one that a reset clears. Where the nearest-first
  # order ends elsewhere, it is made again with a group that holds such a
  # register nearest scan_out kept for last, and that register moved to
  # the group's end.
  lassign [order_scan_groups $start $sorted] ordered lockups
  if {![cleared_by_reset [lindex $ordered end]]} {
    set port_box [[$block findBTerm $scan_out] getBBox]
    set finish [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    lassign [order_scan_groups $start $sorted $finish] ordered lockups
    set first [expr {[llength $lockups] ? [lindex $lockups end] : 0}]
    for {set index [expr {[llength $ordered] - 1}]} {$index >= $first} {incr index -1} {
      if {[cleared_by_reset [lindex $ordered $index]]} {
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
        break
      }
    }
    if {![cleared_by_reset [lindex $ordered end]]} {
      error "scan: no register that a reset clears can end the chain to $scan_out"
    }
  }
  return [connect_scan_chain $scan_in $scan_out $ordered $lockups \
    "under [dict size $groups] clock branches with [llength $lockups] lock-up latches"]
}

# Synthesis names each register after its cell, and $_DFF_ and $_DFFE_
# cells without a value in the name hold no reset.
proc cleared_by_reset {inst} {
  set name [$inst getName]
  return [expr {[string match {*$_*} $name] && ![regexp {\$_DFFE?_[PN]+_$} $name]}]
}

# The groups in turn from a start point, each the nearest end first. Given
# a finish point, the group with the register cleared by a reset that lies
# nearest it is kept for last. Returns the ordered flops and the places of
# the lock-up latches.
proc order_scan_groups {here remaining {finish {}}} {
  set last {}
  if {[llength $finish]} {
    set nearest {}
    foreach members $remaining {
      foreach inst $members {
        if {[cleared_by_reset $inst] && (![llength $nearest] || [distance_to $finish $inst] < [lindex $nearest 0])} {
          set nearest [list [distance_to $finish $inst] $members]
        }
      }
    }
    set last [lindex $nearest 1]
    if {[llength $last]} {
      set remaining [lsearch -all -inline -not -exact $remaining $last]
    }
  }
  set ordered {}
  set lockups {}
  while {[llength $remaining] || [llength $last]} {
    if {![llength $remaining]} {
      set remaining [list $last]
      set last {}
    }
    set best {}
    set index 0
    foreach members $remaining {
      foreach end {0 1} {
        set distance [distance_to $here [lindex $members [expr {$end ? "end" : 0}]]]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $index $end]
        }
      }
      incr index
    }
    lassign $best distance index end
    set members [lindex $remaining $index]
    set remaining [lreplace $remaining $index $index]
    if {$end} {
      set members [lreverse $members]
    }
    if {[llength $ordered]} {
      lappend lockups [llength $ordered]
    }
    lappend ordered {*}$members
    set here [[lindex $members end] getLocation]
  }
  return [list $ordered $lockups]
}

proc distance_to {point inst} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Connects the ordered flops from scan_in to scan_out. A lock-up latch goes
# ahead of each flop whose index is in lockups, transparent while the
# previous flop's clock is low.
proc connect_scan_chain {scan_in scan_out ordered lockups layout} {
  set block [ord::get_db_block]
  set chain_name [string map {[ _ ] {}} $scan_out]

  # Free scan_out from the tie that the RTL put on it.
  set out_net [port_net $block $scan_out]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_if_unloaded $driver
    }
  }

  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set previous_net [port_net $block $scan_in]
  set previous_inst NULL
  set listed {}
  set index 0
  foreach inst $ordered {
    if {$index in $lockups} {
      set latch [odb::dbInst_create $block $latch_master ${chain_name}_lockup_$index]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block ${chain_name}_lockup_${index}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend listed "lockup [$latch getName]"
    }
    [$inst findITerm SI] connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block ${chain_name}_chain_$index]
      $qn connect $previous_net
    }
    lappend listed [$inst getName]
    set previous_inst $inst
    incr index
  }

  # The last flop drives scan_out through a buffer, so its own net keeps
  # its functional loads and name.
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master ${chain_name}_buffer]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $ordered end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # The order, the latches and the parity go to a report for the pattern
  # generator. The latches add no stage.
  set length [llength $ordered]
  set parity [expr {$length % 2 ? "inverted" : "true"}]
  set summary "$scan_in to $scan_out: $length flops $layout, $scan_out shows $scan_in $parity"
  puts "scan: $summary"
  set report [open $::reports_dir/scan_$chain_name.txt w]
  puts $report $summary
  foreach line $listed {
    puts $report $line
  }
  close $report
  return $length
}

# Removes a cell that drives nothing, then the drivers that fed only it
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
  }
  set input_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend input_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $input_nets {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        remove_if_unloaded [$other getInst]
      }
    }
  }
}

# The lock-up latches with the flop that launches into each, found back
# through any buffers on the chain
proc lockup_latches {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]] || ![string match *_lockup_* [$inst getName]]} {
      continue
    }
    set launch [[$inst findITerm D] getNet]
    while 1 {
      set driver {}
      foreach iterm [$launch getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "scan: nothing drives [$inst getName]"
      }
      if {[[$driver getMaster] findMTerm SI] ne "NULL"} {
        break
      }
      set launch [[$driver findITerm A] getNet]
    }
    lappend pairs [list $inst $driver]
  }
  return $pairs
}

# A lock-up latch takes the clock of the flop that launches into it. As a
# sink of its own, the tree builder gave each latch a buffer of its own, so
# the latches leave the clock net while the tree is built and join their
# flops' leaf nets once it stands.
proc detach_lockup_clocks {} {
  set pairs [lockup_latches]
  foreach pair $pairs {
    [[lindex $pair 0] findITerm CLK] disconnect
  }
  return $pairs
}

proc attach_lockup_clocks {pairs} {
  foreach pair $pairs {
    lassign $pair latch launch
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  }
}
