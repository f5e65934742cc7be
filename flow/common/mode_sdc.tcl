# Constraints of one mode (SIGNOFF_MODE) as the final timing reads them,
# written back as plain SDC to SDC_OUT
set flow_corners {slow typical fast}
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 6_final

# The port budgets count from the mean clock arrival at this layout's
# registers, so the tree is timed as built, on its extracted wires. The
# written SDC keeps the register that the constraints chose as each delay's
# reference pin and stands without the helper that chose it.
set ::clock_tree_built 1
read_spef $results_dir/6_final.spef

# the mode's constraints, every line matched
set mode $::env(SIGNOFF_MODE)
tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
set faults {}
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matched nothing|Error|Warning} $line]} {
    lappend faults $line
  }
}

write_sdc -no_timestamp -digits 3 $::env(SDC_OUT)
set channel [open $::env(SDC_OUT) r]
set written [split [read $channel] \n]
close $channel
set delays [lsearch -all -regexp $written {^set_(input|output)_delay }]
set referenced [lsearch -all -regexp $written {^set_(input|output)_delay .*-reference_pin }]
if {![llength $delays]} {
  lappend faults "no port delay written"
} elseif {[llength $referenced] != [llength $delays]} {
  lappend faults "[expr {[llength $delays] - [llength $referenced]}] port delays without a reference pin"
}

if {[llength $faults]} {
  puts "mode_sdc: $sdc_file in mode $mode:"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "mode_sdc: $design in mode $mode, [llength $delays] port delays, written to $::env(SDC_OUT)"
