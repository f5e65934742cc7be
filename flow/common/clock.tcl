# Clock tree procedures: macro clock pins off and on the tree, and its report

# Takes the given clock pins of every instance of a master off their nets,
# and returns them.
proc detach_clock_pins {master_name pins} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        lappend detached $iterm
      }
    }
  }
  puts "clock: took [llength $detached] $master_name clock pins off the tree"
  return $detached
}

# The clock buffers on ungated paths from the port to flops, each with the
# place of its output pin
proc ungated_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    # Up the drivers to the port, or to a buffer already known to be on one
    set chain {}
    set net [$clock_pin getNet]
    while {![llength [$net getBTerms]]} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        set chain {}
        break
      }
      set driver [[lindex $drivers 0] getInst]
      if {[dict exists $found $driver]} {
        break
      }
      lappend chain $driver [lrange [[lindex $drivers 0] getAvgXY] 1 2]
      set net [[$driver findITerm A] getNet]
    }
    dict for {driver place} $chain {
      dict set found $driver $place
    }
  }
  return $found
}

# Middle of the early and late rising arrival at a pin, in ps, or empty
proc clock_arrival {pin corner {clock_name {\S+}}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Mean latency of the flops at one corner
proc mean_register_latency {corner} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set latency [clock_arrival $pin $corner]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Each macro's detached clock pins get a buffer of their own beside them.
# Out of the given buffer cells and the closest few nets of the ungated
# tree, the pair that clocks the macro nearest the mean register latency at
# the first corner is kept. Hanging the pins on a leaf net itself would load
# it with 25 fF a pin, and the nearest leaf alone may sit a level off.
proc hang_on_register_tree {iterms buffer_names {tries 8}} {
  set block [ord::get_db_block]
  set tree [ungated_tree_buffers]
  if {![dict size $tree]} {
    error "clock: no ungated tree buffers"
  }
  set corner [lindex $::flow_corners 0]
  estimate_parasitics -placement
  set target [mean_register_latency $corner]
  set by_inst {}
  foreach iterm $iterms {
    dict lappend by_inst [$iterm getInst] $iterm
  }
  set index 0
  dict for {inst pins} $by_inst {
    set points [lmap iterm $pins {lrange [$iterm getAvgXY] 1 2}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_names 0]] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set ranked {}
    dict for {driver place} $tree {
      lassign $place driver_x driver_y
      lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
    }
    set probe [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
    set best ""
    foreach buffer_name $buffer_names {
      $buffer swapMaster [[ord::get_db] findMaster $buffer_name]
      foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 [expr {$tries - 1}]] {
        set feed [[[lindex $candidate 1] findITerm Y] getNet]
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set offset [expr {[clock_arrival $probe $corner] - $target}]
        if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
          set best [list $offset $feed $buffer_name]
        }
        [$buffer findITerm A] disconnect
      }
    }
    lassign $best offset feed buffer_name
    $buffer swapMaster [[ord::get_db] findMaster $buffer_name]
    [$buffer findITerm A] connect $feed
    puts [format "clock: %s hangs on %s through %s, %+.1f ps from the mean register latency" \
      [$inst getName] [$feed getName] $buffer_name $offset]
    incr index
  }
}

# Latency, skew and worst slew at the clock pins of flops, and the latency
# at macro clock pins apart (for a hardened block, up to its pin only), per
# corner. A pin's latency is the middle of its early and late arrival, as
# sign-off takes it. Clock gates are no sinks and do not count.
proc report_clock_tree {stage} {
  set report [open $::reports_dir/$stage.clock.rpt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_property $pin instance] is_macro]} {
        lappend macros $pin
      } else {
        lappend flops $pin
      }
    }
    foreach corner [lmap scene [sta::corners] {$scene name}] {
      set latencies {}
      set worst_slew 0.0
      foreach pin [concat $flops $macros] {
        with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
        if {[regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
          set worst_slew [expr {max($worst_slew, $rise, $fall)}]
        }
        if {$pin in $flops} {
          set latency [clock_arrival $pin $corner $clock_name]
          if {$latency ne ""} {
            lappend latencies $latency
          }
        }
      }
      if {![llength $latencies]} {
        puts $report "$clock_name at $corner: no flop with a propagated rising edge"
        continue
      }
      set latencies [lsort -real $latencies]
      set line [format "%s at %s: %d flops, latency %.1f to %.1f ps, skew %.1f ps" $clock_name $corner \
        [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
      if {[llength $macros]} {
        set macro_latencies [lsort -real [lmap pin $macros {clock_arrival $pin $corner $clock_name}]]
        append line [format "; %d macro pins at %.1f to %.1f ps" [llength $macros] \
          [lindex $macro_latencies 0] [lindex $macro_latencies end]]
      }
      puts $report [format "%s; clock slew up to %.1f ps" $line $worst_slew]
    }
  }
  close $report
  set summary [open $::reports_dir/$stage.clock.rpt r]
  puts -nonewline [read $summary]
  close $summary
}

# Clock gates stay out of repair, so a gate that the placer put beside its
# enable logic drives the wire to the buffer that the tree builder puts in
# the middle of its registers at its smallest size. Each gate whose rising
# output slew at the first corner passes the limit takes the next size up
# until it meets the limit or the sizes end. Returns the gates resized.
proc size_clock_gates {sizes limit} {
  set corner [lindex $::flow_corners 0]
  estimate_parasitics -placement
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$index < 0} {
      continue
    }
    set pin [get_pins [$inst getName]/GCLK]
    set before [clock_gate_slew $pin $corner]
    set slew $before
    while {$slew > $limit && $index < [llength $sizes] - 1} {
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
      set slew [clock_gate_slew $pin $corner]
    }
    if {$slew != $before} {
      puts [format "clock: %s to %s, output slew %.1f -> %.1f ps at %s" [$inst getName] \
        [lindex $sizes $index] $before $slew $corner]
      lappend resized [$inst getName]
    }
  }
  puts "clock: [llength $resized] clock gates resized for an output slew of at most $limit ps"
  return $resized
}

# rising slew at a clock gate's output in ps; a gate whose output the timer
# does not reach stops the flow
proc clock_gate_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {![regexp {\^ \S+:(\S+) v} $text -> rise]} {
    error "clock: no rising slew at [get_full_name $pin]"
  }
  return $rise
}
