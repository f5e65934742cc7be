# Stage summaries: slack, utilization, cell counts and routing

proc report_stage {stage} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]

  set counts [dict create cells 0 flops 0 scan_flops 0 buffers 0 taps 0 fill 0 macros 0 slvt 0 spares 0 spare_flops 0]
  set cell_area 0.0
  set spare_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      dict incr counts taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    # spares take area but are not the design's cells
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      if {[$master isSequential]} {
        dict incr counts spare_flops
      }
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
      dict incr counts flops
    } elseif {[string match DFF* $name]} {
      dict incr counts flops
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
  set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]

  lassign [buffer_tree scan_en] tree_buffers tree_depth tree_fanout tree_sinks

  set report [open $::reports_dir/$stage.rpt w]
  puts $report "stage $stage"
  foreach corner [lmap scene [sta::corners] {$scene name}] {
    set scope [expr {[llength [sta::corners]] > 1 ? [list -corner $corner] : {}}]
    puts $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope] \
      [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -min {*}$scope]]
  }
  puts $report [format "utilization %.1f%% of %.1f um2 (cells and taps %.1f, spares %.1f, macros %.1f)" \
    $utilization $core_area $cell_area $spare_area $macro_area]
  dict for {key value} $counts {
    puts $report "$key $value"
  }
  puts $report [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  puts $report "scan_en tree: $tree_buffers buffers, $tree_depth levels, fanout at most $tree_fanout, $tree_sinks sinks"
  close $report

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::reports_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 > $::reports_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/$stage.drv.rpt

  set summary [open $::reports_dir/$stage.rpt r]
  puts [read $summary]
  close $summary
}

# Buffers and inverters behind an input port: count, levels, largest fanout
# and the pins that they finally reach.
proc buffer_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set depth 0
  set fanout 0
  set sinks 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set nets $next
  }
  return [list $buffers $depth $fanout $sinks]
}

# Total overflow from the congestion table of global_route -verbose
proc global_route_overflow {global_route_log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_route_log -> overflow]} {
    error "route: no congestion table in the global route's log"
  }
  return $overflow
}

# Router violations left and signal wire length of a routed stage
proc report_routing {stage overflow drc_file} {
  set violations 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file r]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set length 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength]}]
    }
  }
  set lines [list "global route overflow $overflow" "router violations $violations" \
    [format "signal wire %.0f um" [expr {$length / double($units)}]]]
  set report [open $::reports_dir/$stage.rpt a]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
