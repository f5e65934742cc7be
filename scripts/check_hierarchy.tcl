#!/usr/bin/env tclsh
# Limits on the flat timing reports of the whole hierarchy:
# tclsh scripts/check_hierarchy.tcl FLOP_COUNT MODE=REPORT ...
# Limits in ps may be lowered by HIERARCHY_INSERTION_LIMIT and
# HIERARCHY_SKEW_LIMIT.
set insertion_limit 595.0
set skew_limit 100.0
if {[info exists ::env(HIERARCHY_INSERTION_LIMIT)]} {
  set insertion_limit $::env(HIERARCHY_INSERTION_LIMIT)
}
if {[info exists ::env(HIERARCHY_SKEW_LIMIT)]} {
  set skew_limit $::env(HIERARCHY_SKEW_LIMIT)
}

set flop_count [lindex $argv 0]
set faults {}
set seen [dict create]

proc fault {text} {
  lappend ::faults $text
}

set number {(-?[0-9]+(?:\.[0-9]+)?)}
set clock_pattern "^(core_clk|apb_clk) at (slow|typical|fast): (\[0-9\]+) flops, latency $number to $number ps(?:, register files $number to $number)?, skew $number ps, insertion $number ps, clock slew up to $number ps\$"
set slack_pattern "^(into_slices|out_of_slices|registers) (setup|hold) at (slow|typical|fast): worst slack $number ps, (\\S+) to (\\S+)\$"

foreach argument [lrange $argv 1 end] {
  if {![regexp {^([a-z]+)=(.+)$} $argument -> mode path]} {
    fault "argument $argument is not MODE=REPORT"
    continue
  }
  if {![file readable $path]} {
    fault "$mode: no report $path"
    continue
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  array set worst {insertion 0.0 skew 0.0 setup 1e9 hold 1e9}
  foreach line $lines {
    if {[regexp {^(Latency is|insertion is) } $line]} {
      continue
    }
    if {[regexp {^FAULT: (.*)$} $line -> text]} {
      fault "$mode: report lists a fault: $text"
      continue
    }
    if {[regexp $clock_pattern $line -> clock corner flops early late sram_early sram_late skew insertion slew]} {
      dict set seen $mode clock $clock $corner $flops
      set worst(insertion) [expr {max($worst(insertion), $insertion)}]
      set worst(skew) [expr {max($worst(skew), $skew)}]
      if {$insertion > $insertion_limit} {
        fault [format "%s: %s at %s: insertion %.1f ps over %.1f" $mode $clock $corner $insertion $insertion_limit]
      }
      if {$skew > $skew_limit} {
        fault [format "%s: %s at %s: skew %.1f ps over %.1f" $mode $clock $corner $skew $skew_limit]
      }
      continue
    }
    if {[regexp $slack_pattern $line -> group kind corner slack from to]} {
      dict set seen $mode $group $kind $corner $slack
      set worst($kind) [expr {min($worst($kind), $slack)}]
      if {$slack <= 0} {
        fault [format "%s: %s %s at %s: slack %.1f ps, %s to %s" $mode $group $kind $corner $slack $from $to]
      }
      continue
    }
    fault "$mode: line not understood: $line"
  }

  # Each mode must give both clocks, the crossings and the register paths
  # at both corners, and count every register of both levels.
  foreach corner {slow fast} {
    set total 0
    foreach clock {core_clk apb_clk} {
      if {![dict exists $seen $mode clock $clock $corner]} {
        fault "$mode: no $clock line at $corner"
      } else {
        incr total [dict get $seen $mode clock $clock $corner]
      }
    }
    if {$total < $flop_count} {
      fault "$mode: $total flops clocked at $corner, the netlists have $flop_count"
    }
    foreach group {into_slices out_of_slices registers} {
      foreach kind {setup hold} {
        if {![dict exists $seen $mode $group $kind $corner]} {
          fault "$mode: no $group $kind line at $corner"
        }
      }
    }
  }
  puts [format "hierarchy %s: insertion up to %.1f ps, skew up to %.1f ps, setup slack from %.1f ps, hold slack from %.1f ps" \
    $mode $worst(insertion) $worst(skew) $worst(setup) $worst(hold)]
}

foreach text $faults {
  puts "FAULT: $text"
}
if {[llength $faults]} {
  puts "hierarchy: [llength $faults] faults (insertion limit $insertion_limit ps, skew limit $skew_limit ps)"
  exit 1
}
puts "hierarchy: within limits (insertion $insertion_limit ps, skew $skew_limit ps)"
