#!/usr/bin/env tclsh
# Chain lengths and polarity from the layout's scan reports, as plusargs of
# the shift bench: tclsh scripts/scan_chains.tcl SLICE_REPORT TOP_REPORT_8 TOP_REPORT_9
if {[llength $argv] != 3} {
  puts stderr "usage: scan_chains.tcl SLICE_REPORT TOP_REPORT_8 TOP_REPORT_9"
  exit 2
}

# first line: "scan_in[8] to scan_out[8]: 7019 flops in 9 columns, scan_out[8] shows scan_in[8] inverted"
proc read_chain {path} {
  if {![file readable $path]} {
    puts stderr "scan chains: no report $path"
    exit 2
  }
  set channel [open $path r]
  gets $channel line
  close $channel
  if {![regexp {^scan_in\S* to scan_out\S*: ([0-9]+) flops .* shows scan_in\S* (true|inverted)$} $line -> length polarity]} {
    puts stderr "scan chains: cannot read the first line of $path: $line"
    exit 2
  }
  return [list $length [expr {$polarity eq "inverted"}]]
}

lassign $argv slice_report top_report_8 top_report_9

# Chains 0 to 7 pass from the top's ports straight into a slice, so each
# is as long as the slice's own chain.
set plusargs {}
set slice_chain [read_chain $slice_report]
foreach chain {0 1 2 3 4 5 6 7} {
  lappend plusargs +length$chain=[lindex $slice_chain 0] +invert$chain=[lindex $slice_chain 1]
}
foreach chain {8 9} report [list $top_report_8 $top_report_9] {
  lassign [read_chain $report] length invert
  lappend plusargs +length$chain=$length +invert$chain=$invert
}
puts [join $plusargs]
