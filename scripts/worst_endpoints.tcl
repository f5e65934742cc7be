# The worst setup endpoints of a saved stage at SS in func mode, with each
# path's delay from its launch to its end (setup included), grouped by start
# and end with bit indices left out. The router runs it with the flow's
# setup variables, STAGE_DB, SPEF_FILE for a routed stage, ENDPOINT_COUNT
# and, to narrow the paths, FROM_PINS and TO_PINS. A placed stage is timed
# on estimated wires with ideal clocks, a routed one on its extraction.
source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(STAGE_DB)
set ::env(SIGNOFF_MODE) func
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
set ::clock_tree_built $routed
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set count $::env(ENDPOINT_COUNT)

# one path per endpoint, the worst of every group, between the pins given
set scope {}
foreach {variable option} {FROM_PINS -from TO_PINS -to} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set pattern $::env($variable)
    lappend scope $option [expr {[string match */* $pattern] ? [get_pins $pattern] : [get_ports $pattern]}]
  }
}
with_output_to_variable text {report_checks -path_delay max {*}$scope -group_path_count $count -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format full -digits 1}

# Launch is the time at the startpoint's pin: the register's clock pin, or
# the input port after its external delay. A register or gate at the end
# adds its setup time.
set paths {}
foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
  if {![regexp {^\s*(\S+)} $block -> from] || ![regexp {Endpoint: (\S+)} $block -> to] ||
      ![regexp {\n\s*(-?[0-9.]+)\s+slack} $block -> slack] ||
      ![regexp {\n\s*(-?[0-9.]+)\s+data arrival time} $block -> arrival]} {
    error "worst_endpoints: a path of unknown form from [string range $block 0 80]"
  }
  set launch ""
  foreach line [split $block \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin] &&
        ($pin eq $from || [string equal -length [string length $from/] $from/ $pin])} {
      set launch $time
      break
    }
  }
  if {$launch eq ""} {
    error "worst_endpoints: no launch time on the path from $from to $to"
  }
  set setup 0.0
  regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $block -> setup
  set delay [expr {$arrival - $launch - $setup}]
  lappend paths [list $slack $delay $from $to]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]

# groups by start and end with the bit indices taken out
proc bus_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {\$_[A-Z0-9_]+$} $name {} name
  return $name
}
set groups [dict create]
foreach path $paths {
  lassign $path slack delay from to
  set key [list [bus_name $from] [bus_name [regsub {/[^/]+$} $to {}]]]
  if {![string match */* $to]} {
    set key [list [bus_name $from] [bus_name $to]]
  }
  dict lappend groups $key [list $slack $delay]
}

puts [format "worst %d endpoints of %s at SS, func mode, %s%s" $count $::env(STAGE_DB) \
  [expr {$routed ? "routed, extracted" : "placed, estimated wires, ideal clocks"}] \
  [join [lmap {variable option} {FROM_PINS from TO_PINS to} {expr {[info exists ::env($variable)] && $::env($variable) ne "" ? ", $option $::env($variable)" : [continue]}}] ""]]
puts "endpoints  worst slack  longest delay  start -> end"
dict for {key members} $groups {
  set worst [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
  set longest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  puts [format "%9d  %8.1f ps  %10.1f ps  %s -> %s" [llength $members] $worst $longest {*}$key]
}
