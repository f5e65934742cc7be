# Flat timing of the routed top with its eight routed slices: the clock
# through the hierarchy, and the paths that cross the elbow, at each corner
set flow_corners {slow typical fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl

# budgets that the chip's I/O assumes, in ps, and the ASAP7 sign-off bar on
# clock-pin slew at the typical corner
set insertion_limit 595.0
set skew_limit 100.0
set slew_limit 60.0

set slice_dir $::env(SLICE_DIR)
read_verilog $slice_dir/6_final.v
read_verilog $results_dir/6_final.v
link_design -hier $design
read_spef $results_dir/6_final.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_slice$index $slice_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

# The slices' own constraints that reach inside them: the register files'
# doubled derate and the reset feed-through bound.
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late 1.10 -cell_delay $register_file
set_timing_derate -early 1.10 -cell_check $register_file
set_timing_derate -late 1.10 -cell_check $register_file

# The path of least slack in a report_checks text, as {slack from to}, over
# all its path groups
proc worst_path {text} {
  set worst {}
  foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {[regexp {^\s*(\S+).*Endpoint: (\S+).*\n\s*(-?[0-9.]+)\s+slack} $block -> from to slack] &&
        (![llength $worst] || $slack < [lindex $worst 0])} {
      set worst [list $slack $from $to]
    }
  }
  return $worst
}

set faults {}
set report [open $reports_dir/flat.rpt w]
puts $report "Latency is the middle of early and late arrival at flop clock pins, skew its spread;"
puts $report "insertion is the latest late arrival. Register file clock pins are listed apart."

# clocks through the hierarchy
foreach clock_name {core_clk apb_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  foreach corner $flow_corners {
    set middles {}
    set latest 0.0
    set worst_slew 0.0
    foreach pin $flops {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        lappend faults "$clock_name at $corner: no propagated arrival at [get_full_name $pin]"
        continue
      }
      lappend middles [expr {($early + $late) / 2}]
      set latest [expr {max($latest, $late)}]
      with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
      regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall
      set worst_slew [expr {max($worst_slew, $rise, $fall)}]
    }
    set middles [lsort -real $middles]
    set skew [expr {[lindex $middles end] - [lindex $middles 0]}]
    set sram_range ""
    if {[llength $macros]} {
      set sram_middles [lsort -real [lmap pin $macros {clock_arrival $pin $corner $clock_name}]]
      set sram_range [format ", register files %.1f to %.1f" [lindex $sram_middles 0] [lindex $sram_middles end]]
    }
    puts $report [format "%s at %s: %d flops, latency %.1f to %.1f ps%s, skew %.1f ps, insertion %.1f ps, clock slew up to %.1f ps" \
      $clock_name $corner [llength $middles] [lindex $middles 0] [lindex $middles end] $sram_range $skew $latest $worst_slew]
    if {$latest > $insertion_limit} {
      lappend faults [format "%s at %s: insertion %.1f ps over %.0f" $clock_name $corner $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "%s at %s: skew %.1f ps over %.0f" $clock_name $corner $skew $skew_limit]
    }
    if {$corner eq "typical" && $worst_slew > $slew_limit} {
      lappend faults [format "%s at typical: clock slew %.1f ps over %.0f" $clock_name $worst_slew $slew_limit]
    }
  }
}

# Elbow crossings: the top's registers into each slice's request and credit
# inputs, and each slice's response, credit and idle outputs back to them
set into_slices [get_pins {u_slice*/req_valid u_slice*/req_op* u_slice*/req_index* u_slice*/req_endpoint*
  u_slice*/req_tag* u_slice*/rsp_credit}]
set out_of_slices [get_pins {u_slice*/req_credit u_slice*/rsp_valid u_slice*/rsp_status* u_slice*/rsp_op*
  u_slice*/rsp_index* u_slice*/rsp_endpoint* u_slice*/rsp_tag* u_slice*/idle}]
foreach direction {into_slices out_of_slices} {
  foreach corner $flow_corners {
    foreach check {max min} {
      with_output_to_variable text [list report_checks -path_delay $check -through [set $direction] \
        -scenes $corner -group_path_count 1 -format full]
      set kind [dict get {max setup min hold} $check]
      if {![llength [set worst [worst_path $text]]]} {
        lappend faults "$direction at $corner: no $kind path"
        continue
      }
      lassign $worst slack from to
      puts $report [format "%s %s at %s: worst slack %.1f ps, %s to %s" $direction $kind $corner $slack $from $to]
      if {$slack < 0} {
        lappend faults [format "%s %s at %s: slack %.1f ps" $direction $kind $corner $slack]
      }
    }
  }
}

# Every path between registers, flat. Port paths are left to each level's
# own timing, since flat timing takes the port budgets from the mean of all
# flops, the slices' too.
set from_registers [all_registers -clock_pins]
set to_registers [all_registers -data_pins]
foreach corner $flow_corners {
  foreach check {max min} {
    with_output_to_variable text [list report_checks -path_delay $check -from $from_registers -to $to_registers \
      -scenes $corner -group_path_count 1 -format full]
    set kind [dict get {max setup min hold} $check]
    if {![llength [set worst [worst_path $text]]]} {
      lappend faults "registers at $corner: no $kind path"
      continue
    }
    lassign $worst slack from to
    puts $report [format "registers %s at %s: worst slack %.1f ps, %s to %s" $kind $corner $slack $from $to]
    if {$slack < 0} {
      lappend faults [format "registers %s at %s: slack %.1f ps" $kind $corner $slack]
    }
  }
}

foreach fault $faults {
  puts $report "FAULT: $fault"
}
close $report
set summary [open $reports_dir/flat.rpt r]
puts -nonewline [read $summary]
close $summary
if {[llength $faults]} {
  puts "flat timing: [llength $faults] faults"
  exit 1
}
puts "flat timing: within budget"
