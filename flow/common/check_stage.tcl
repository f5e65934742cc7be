# Gate on a stage database in one constraint mode; exits 1 on any fault
source $::env(FLOW_DIR)/common/setup.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(SIGNOFF_MODE)
load_stage $stage
set block [ord::get_db_block]
set units [$block getDefUnits]
set faults {}

# constraints: every name matches something, and every endpoint is timed
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matched nothing|Error} $line]} {
    lappend faults "sdc: $line"
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_input_delay \
  -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
# Spare flops have their clock pins tied, so they are the only unclocked
# registers allowed, and are counted apart.
set warning ""
set listed {}
foreach line [concat [split $setup_messages \n] Warning] {
  if {[string match Warning* $line]} {
    if {$warning ne ""} {
      set others [lmap pin $listed {expr {[string match spare_* $pin] ? [continue] : $pin}}]
      if {[regexp {unclocked register/latch pins} $warning] && [llength $listed] && ![llength $others]} {
        puts "constraints: [llength $listed] spare flop clock pins, tied and unclocked, counted apart"
      } else {
        lappend faults "constraints: $warning"
      }
    }
    set warning $line
    set listed {}
  } elseif {$warning ne "" && [string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
tee -quiet -variable unconstrained {report_checks -unconstrained -format end -group_path_count 10}
foreach line [split $unconstrained \n] {
  if {[regexp {unconstrained|\(unclocked\)} $line]} {
    lappend faults "timing: $line"
  }
}

# macros: placed and fixed, inside the core, on the grid, upright or
# mirrored, and apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro: $name is turned to [$inst getOrient]"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps $other"
    }
  }
  lappend macro_boxes $name $box
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# supplies: every supply pin on a net of its kind, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports_dir/$stage.$net.grid.rpt} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

set report [open $reports_dir/$stage.$mode.check.rpt w]
foreach fault $faults {
  puts $report $fault
}
close $report
if {[llength $faults]} {
  puts "check $stage ($mode): [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  exit 1
}
puts "check $stage ($mode): clean"
