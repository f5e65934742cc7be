#!/usr/bin/env tclsh
# Share of SLVT cells in a DEF or Verilog netlist: tclsh scripts/slvt_share.tcl FILE [LIMIT_PCT]
set path [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]

set channel [open $path r]
set text [read $channel]
close $channel

# Spare cells are not the design's, so their lines go first.
regsub -all -line {^.*\mspare_.*$} $text {} text

# Taps, end caps, fill and decap cells do no logic and are not counted.
set counts [dict create L 0 SL 0 R 0]
foreach {match flavour} [regexp -all -inline {\m(?!TAPCELL|FILLER|DECAP)[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)\M} $text] {
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt share: no ASAP7 cells in $path"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt share: %d of %d cells, %.1f%% (limit %.1f%%); LVT %d, RVT %d" \
  [dict get $counts SL] $total $share $limit [dict get $counts L] [dict get $counts R]]
if {[dict get $counts R]} {
  puts "slvt share: RVT cells are not allowed"
  exit 1
}
exit [expr {$share > $limit}]
