# Hold ends of a routed level under the routed margin at the fast corner,
# timed by OpenSTA on OpenROAD's extraction with that corner alone loaded,
# for the last hold repair:
#   LEF_FILES= LIB_FILES= DEF_FILE= SPEF_FILE= SDC_FILE= MARGIN= ENDS_FILE= openroad -exit hold_ends.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set margin $::env(MARGIN)
set ends [open $::env(ENDS_FILE) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  puts $ends [format "%s %.2f" [get_full_name $pin] [get_property $path_end slack]]
  incr count
}
close $ends
puts "hold ends: $count under $margin ps"
