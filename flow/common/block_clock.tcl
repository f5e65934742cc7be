# Clock pins of hardened blocks balanced against their views

# Insertion delay of a block's clock pin in its timing view at the given
# rising input slew (ps): the middle of its min and max clock tree paths,
# which is where the block's own flops sit on average.
proc view_insertion {lib_file pin slew} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin in $lib_file"
  }
  set paths {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\[\x7b\]\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp -start $start $pattern $text -> template values]} {
      error "clock: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\[\x7b\]\[^\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "clock: no template $template in $lib_file"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set position [expr {max(0, min([llength $slews] - 2, [lsearch -bisect -real $slews $slew]))}]
    lassign [lrange $slews $position [expr {$position + 1}]] slew_low slew_high
    lassign [lrange $delays $position [expr {$position + 1}]] delay_low delay_high
    set share [expr {double($slew - $slew_low) / ($slew_high - $slew_low)}]
    lappend paths [expr {$delay_low + $share * ($delay_high - $delay_low)}]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

# rising slew at a pin in ps, or empty
proc rise_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if {[regexp {\^ \S+:(\S+) v} $text -> rise]} {
    return $rise
  }
  return ""
}

# How far a block's flops sit from the mean register latency at a corner,
# from its clock pin's arrival and its view's insertion delay
proc block_clock_offset {inst pin corner target} {
  set probe [get_pins [$inst getName]/$pin]
  set lib $::env(EXTRA_LIBS_[string toupper $corner])
  set insertion [view_insertion $lib $pin [rise_slew $probe $corner]]
  return [expr {[clock_arrival $probe $corner] + $insertion - $target}]
}

# Puts a chain of buffers of one cell between a pin and its net, placed at
# the given point, and returns the new cells and nets
proc insert_clock_chain {iterm buffer_name length name x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  set added {}
  for {set stage 0} {$stage < $length} {incr stage} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] ${name}_buffer_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend added $cell $net
  }
  $iterm connect $net
  return $added
}

# Each hardened block's clock pin gets a chain of buffers between it and its
# leaf net, where the tree clocks the block's flops ahead of the top's. Of
# the given cells and chain lengths, the chain that brings the block's flops
# nearest the mean register latency, raised by the given share of itself,
# at the worse of the two corners, is kept.
proc balance_block_clock_pins {pin buffer_names lengths {late_share 0.0}} {
  set block [ord::get_db_block]
  set corners [lrange $::flow_corners 0 1]
  estimate_parasitics -placement
  set targets {}
  foreach corner $corners {
    dict set targets $corner [expr {(1.0 + $late_share) * [mean_register_latency $corner]}]
  }
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      continue
    }
    set feed [$iterm getNet]
    set drivers [lmap driver [$feed getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
    lassign [[[lindex $drivers 0] getInst] getLocation] x y
    set name block_clock_$index
    set before [lmap corner $corners {block_clock_offset $inst $pin $corner [dict get $targets $corner]}]
    set best [list [tcl::mathfunc::max {*}[lmap offset $before {expr {abs($offset)}}]] - 0 $before]

    foreach buffer_name $buffer_names {
      foreach length $lengths {
        set added [insert_clock_chain $iterm $buffer_name $length $name $x $y]
        estimate_parasitics -placement
        set offsets [lmap corner $corners {block_clock_offset $inst $pin $corner [dict get $targets $corner]}]
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
        if {$worst < [lindex $best 0]} {
          set best [list $worst $buffer_name $length $offsets]
        }
        $iterm disconnect
        foreach {cell net} $added {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
        }
        $iterm connect $feed
      }
    }

    lassign $best worst buffer_name length offsets
    if {$length} {
      insert_clock_chain $iterm $buffer_name $length $name $x $y
    }
    puts [format "clock: %s flops %s ps from the mean register latency at %s, %s with %d x %s" [$inst getName] \
      [join [lmap offset $before {format %+.1f $offset}] /] [join $corners /] \
      [join [lmap offset $offsets {format %+.1f $offset}] /] $length $buffer_name]
    incr index
  }
  estimate_parasitics -placement
}
