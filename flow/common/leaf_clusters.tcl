# Leaf buffers of the top's ungated registers, clustered by placement

# Clock pins of the flops on a clock port's own net, each as its place in
# database units, its cell's name and the pin. Blocks, clock gates and
# lock-up latches are left out.
proc ungated_clock_pins {port} {
  set pins {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[string match ICG* [$master getName]] || [string match DLL* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock: no place for the clock pin of [$inst getName]"
    }
    lappend pins [list $x $y [$inst getName] $iterm]
  }
  return $pins
}

# Splits pins into the given number of clusters of at most the given size,
# in halves across the longer side of their box, each half with clusters
# in proportion to its pins. The cut goes at the widest gap of over 5 um
# between neighbours along that side where both halves fit, so that
# outlying registers get small leaves of their own instead of stretching
# one from a group to the next, and at the proportional share where there
# is none. The count is fixed before the first cut, so moves change only
# which pins share a cluster. Ties in place go by the other axis, then by
# name.
proc split_clusters {pins count size} {
  if {$count == 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] [lsort -index 2 $pins]]]
  set total [llength $sorted]

  set share [expr {round(double($total) * ($count / 2) / $count)}]
  set cut $share
  set widest [expr {5.0 * [[ord::get_db_block] getDefUnits]}]
  for {set k 1} {$k < $total} {incr k} {
    set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
    set first [expr {max(1, min($count - 1, round(double($count) * $k / $total)))}]
    if {$k > $first * $size || $total - $k > ($count - $first) * $size} {
      continue
    }
    if {$gap > $widest || ($gap == $widest && abs($k - $share) < abs($cut - $share))} {
      set widest $gap
      set cut $k
    }
  }

  set first [expr {max(1, min($count - 1, round(double($count) * $cut / $total)))}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $first $size] \
    [split_clusters [lrange $sorted $cut end] [expr {$count - $first}] $size]]
}

# largest distance between two pins of a cluster, in database units
proc cluster_diameter {pins} {
  set diameter 0.0
  foreach one $pins {
    foreach other $pins {
      set diameter [expr {max($diameter, hypot([lindex $one 0] - [lindex $other 0], [lindex $one 1] - [lindex $other 1]))}]
    }
  }
  return $diameter
}

# A point in database units moved over the nearest edge of each box (um)
# that holds it, with a micron to spare
proc outside_boxes {x y boxes units} {
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $units)}}] left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set spare [expr {round($units)}]
    set moves [list [list [expr {$x - $left}] [expr {$left - $spare}] $y] \
      [list [expr {$right - $x}] [expr {$right + $spare}] $y] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - $spare}]] \
      [list [expr {$top - $y}] $x [expr {$top + $spare}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# a cell with its middle at a point, in database units
proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The port's ungated registers in clusters of at most the given size, each
# under a leaf buffer of its own at the cluster's centre. The leaves are
# dont_touch, so that the tree builder and repair neither resize nor
# remove them. Their nets are not, since the lock-up latches join them
# after the tree and a dont_touch net takes no new pin. The builder leaves
# those nets out instead, as it otherwise puts a buffer of its own behind
# most leaves. Writes a line a leaf to ungated_leaves.rpt and returns the
# clusters' register counts.
proc insert_ungated_leaves {port size {keep_out {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [expr {double([$block getDefUnits])}]
  set root [[$block findBTerm $port] getNet]
  set pins [ungated_clock_pins $port]
  # Clusters hold four fifths of the size on average, which leaves the cuts
  # room to follow gaps.
  set count [expr {int(ceil(1.25 * [llength $pins] / $size))}]
  set clusters [split_clusters $pins $count $size]

  set leaves {}
  set index 0
  foreach cluster $clusters {
    if {[llength $cluster] > $size} {
      error "clock: a leaf of [llength $cluster] ungated registers, over the size of $size"
    }
    set leaf [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ungated_leaf_buffer_$index]
    set net [odb::dbNet_create $block ungated_leaf_$index]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root
    [$leaf findITerm Y] connect $net
    foreach pin $cluster {
      set iterm [lindex $pin 3]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / double([llength $cluster]))}]
    lassign [outside_boxes $x $y $keep_out $units] x y
    place_centred $leaf $x $y
    lappend leaves $leaf $net $cluster $x $y
    incr index
  }

  # Largest load in fF that each cell drives with 40 ps of rising slew at
  # SS from a 40 ps input, by the kit's slow tables. A leaf takes the
  # smallest that covers its estimated load.
  set cell_loads {
    BUFx2_ASAP7_75t_L 6.0
    BUFx3_ASAP7_75t_L 9.0
    BUFx4f_ASAP7_75t_L 12.0
    BUFx6f_ASAP7_75t_L 17.7
    BUFx10_ASAP7_75t_L 26.6
    BUFx16f_ASAP7_75t_L 39.8
  }

  # The estimate leaves out the wires of ideal clocks, so the clocks are
  # propagated while the leaves' loads are read.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set report [open $::reports_dir/ungated_leaves.rpt w]
  set sizes {}
  set diameters {}
  set cells {}
  foreach {leaf net cluster x y} $leaves {
    set load [get_property [get_nets [$net getName]] capacitance]
    set cell_name [lindex $cell_loads end-1]
    foreach {name limit} $cell_loads {
      if {$load <= $limit} {
        set cell_name $name
        break
      }
    }
    $leaf swapMaster [$db findMaster $cell_name]
    place_centred $leaf $x $y
    $leaf setDoNotTouch 1
    set diameter [expr {[cluster_diameter $cluster] / $units}]
    puts $report [format "%s %s %d registers, %.1f um across, %.1f fF, at %.2f %.2f" [$leaf getName] $cell_name \
      [llength $cluster] $diameter $load [expr {$x / $units}] [expr {$y / $units}]]
    lappend sizes [llength $cluster]
    lappend diameters $diameter
    dict incr cells [regsub {_ASAP7_75t_L$} $cell_name {}]
  }
  close $report
  unset_propagated_clock [all_clocks]
  set_cts_config -skip_nets [lmap {leaf net cluster x y} $leaves {$net getName}]

  puts [format "clock: %d ungated %s registers in %d leaves of %d to %d, %.1f to %.1f um across; %s" \
    [llength $pins] $port [llength $sizes] [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] \
    [tcl::mathfunc::min {*}$diameters] [tcl::mathfunc::max {*}$diameters] \
    [join [lmap {cell number} $cells {format "%s %d" $cell $number}] ", "]]
  return $sizes
}
