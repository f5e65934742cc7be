# Clock tree cells of lqm_top layouts by class, side by side:
#   LAYOUTS="1.1=DIR 1.2=DIR" LEF_FILES="..." STAGE=6_final openroad -exit -no_splash clock_classes.tcl
set lef_files $::env(LEF_FILES)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# Every cell that drives a CLOCK net, as the cell figures count them
proc clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  return $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# What one input pin on a clock net belongs to: slice, gate, chain (the
# buffers at a slice pin), cell (another tree cell), latch or register
proc load_kind {iterm cells} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return slice
  }
  if {[is_gate $inst]} {
    return gate
  }
  if {[string match block_clock_* [$inst getName]]} {
    return chain
  }
  if {[dict exists $cells $inst]} {
    return cell
  }
  if {[string match DLL* [$master getName]]} {
    return latch
  }
  if {[$master isSequential]} {
    return register
  }
  return other
}

proc gate_kind {gate} {
  expr {[string match u_rsp_xbar.* [$gate getName]] ? "landing" : "channel"}
}

# One walk down from each clock port. Every cell gets its clock, its level
# (1 under the port), the gate above it (or root), what it drives and the
# sinks that it reaches without passing a gate.
proc walk_tree {block cells} {
  set info {}
  foreach clock {core_clk apb_clk} {
    set front [list [list [[$block findBTerm $clock] getNet] 0 root]]
    while {[llength $front]} {
      set next {}
      foreach entry $front {
        lassign $entry net level domain
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [load_kind $iterm $cells] ni {gate chain cell}} {
            continue
          }
          set inst [$iterm getInst]
          dict set info $inst [dict create clock $clock level [expr {$level + 1}] domain $domain \
            drives {} reaches {}]
          lappend next [list [output_net $inst] [expr {$level + 1}] [expr {[is_gate $inst] ? $inst : $domain}]]
        }
      }
      set front $next
    }
  }

  dict for {inst fields} $info {
    set drives {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend drives [load_kind $iterm $cells]
      }
    }
    dict set info $inst drives $drives
  }

  # deepest first, so every cell's loads are done before it
  foreach inst [lsort -command [list by_level $info] [dict keys $info]] {
    set reaches [lsearch -all -inline -not -regexp [dict get $info $inst drives] {^(cell|chain|latch)$}]
    foreach iterm [[output_net $inst] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $info $load] && ![is_gate $load]} {
        lappend reaches {*}[dict get $info $load reaches]
      }
    }
    dict set info $inst reaches [lsort -unique $reaches]
  }
  return $info
}

proc by_level {info first second} {
  expr {[dict get $info $second level] - [dict get $info $first level]}
}

proc cell_class {inst fields} {
  set drives [dict get $fields drives]
  set reaches [dict get $fields reaches]
  if {[dict get $fields clock] eq "apb_clk"} {
    return [expr {"register" in $drives ? "apb leaves" : "apb upper"}]
  }
  if {[is_gate $inst]} {
    return "[gate_kind $inst] gates"
  }
  set domain [dict get $fields domain]
  if {$domain ne "root"} {
    return [expr {"register" in $drives ? "[gate_kind $domain] leaves" : "[gate_kind $domain] upper"}]
  }
  if {[string match block_clock_* [$inst getName]]} {
    return "slice pin chains"
  }
  if {"register" in $drives} {
    return "root leaves"
  }
  if {"gate" in $drives} {
    return "gate feeders"
  }
  if {"slice" in $drives || "chain" in $drives} {
    return "slice feeders"
  }
  switch -- $reaches {
    register {return "root upper"}
    gate {return "trunk to gates"}
    slice {return "trunk to slices"}
  }
  return "shared trunk"
}

# Half perimeter of the pins on a net, in um
proc net_span {net units} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}
}

proc value {results label key class {missing 0}} {
  expr {[dict exists $results $label $key $class] ? [dict get $results $label $key $class] : $missing}
}

set class_order {
  "shared trunk" "trunk to gates" "gate feeders" "trunk to slices" "slice feeders" "slice pin chains"
  "root upper" "root leaves"
  "channel gates" "channel upper" "channel leaves"
  "landing gates" "landing upper" "landing leaves"
  "apb upper" "apb leaves" "not reached"
}

set labels {}
set results {}
set places {}
foreach layout $::env(LAYOUTS) {
  lassign [split $layout =] label folder
  lappend labels $label
  set db [odb::dbDatabase_create]
  foreach lef $lef_files {
    odb::read_lef $db $lef
  }
  if {![file readable $folder/$stage.def]} {
    error "no layout $folder/$stage.def"
  }
  set block [[odb::read_def [$db getTech] $folder/$stage.def] getBlock]
  set units [$block getDefUnits]
  set cells [clock_cells $block]
  set info [walk_tree $block $cells]

  set counts [dict create total [dict size $cells]]
  set levels {}
  set core_levels {}
  set leaves {}
  set leaves_per_gate {}
  dict for {inst present} $cells {
    if {![dict exists $info $inst]} {
      dict incr counts "not reached"
      continue
    }
    set fields [dict get $info $inst]
    set class [cell_class $inst $fields]
    dict incr counts $class
    dict lappend levels $class [dict get $fields level]
    if {[dict get $fields clock] eq "core_clk" && ![is_gate $inst]} {
      dict incr core_levels [dict get $fields level]
    }
    if {[string match *leaves $class]} {
      set drives [dict get $fields drives]
      regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} size
      dict lappend leaves $class [list [llength [lsearch -all $drives register]] \
        [llength [lsearch -all $drives latch]] [net_span [output_net $inst] $units] $size]
      if {[dict get $fields domain] ne "root"} {
        dict incr leaves_per_gate "$class [dict get $fields domain]"
      }
    }
  }

  # registers and gates by name where the tree builder found them
  set placed [odb::dbDatabase_create]
  foreach lef $lef_files {
    odb::read_lef $placed $lef
  }
  set sites {}
  if {[file exists $folder/4_place.def]} {
    foreach inst [[[odb::read_def [$placed getTech] $folder/4_place.def] getBlock] getInsts] {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set sites [$inst getName] [$inst getLocation]
      }
    }
  }
  dict set places $label [list $sites $units]

  dict set results $label [dict create counts $counts core_levels $core_levels leaves $leaves \
    leaves_per_gate $leaves_per_gate levels [dict map {class found} $levels {
      format %d-%d [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]}]]
}
set first [lindex $labels 0]
set last [lindex $labels end]

# cells and levels per class
set line [format "%-18s" class]
foreach label $labels {
  append line [format " %6s" $label]
}
append line "  change"
foreach label $labels {
  append line [format "  %-6s" "levels $label"]
}
puts $line
foreach class [concat $class_order total] {
  set line [format "%-18s" $class]
  foreach label $labels {
    append line [format " %6d" [value $results $label counts $class]]
  }
  append line [format "  %+6d" [expr {[value $results $last counts $class] - [value $results $first counts $class]}]]
  foreach label $labels {
    append line [format "  %-10s" [value $results $label levels $class -]]
  }
  puts $line
}

# leaf clusters: registers, latches and span per leaf net, and cell sizes
puts ""
foreach class {"root leaves" "channel leaves" "landing leaves" "apb leaves"} {
  foreach label $labels {
    set entries [value $results $label leaves $class {}]
    if {![llength $entries]} {
      continue
    }
    set registers [lmap entry $entries {lindex $entry 0}]
    set sizes {}
    foreach entry $entries {
      dict incr sizes [lindex $entry 3]
    }
    set sizes [lsort -stride 2 -index 1 -integer -decreasing $sizes]
    puts [format "%-15s %-4s %3d leaves, %4d registers, %4.1f a leaf (%d to %d), %3d latches, %4.1f um span; %s" \
      $class $label [llength $entries] [tcl::mathop::+ {*}$registers] \
      [expr {double([tcl::mathop::+ {*}$registers]) / [llength $entries]}] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] \
      [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}] \
      [join [lmap {size count} [lrange $sizes 0 7] {format "%s %d" $size $count}] ", "]]
  }
}

# leaves under each gate
puts ""
foreach class {"channel leaves" "landing leaves"} {
  foreach label $labels {
    set spread {}
    dict for {key count} [dict get $results $label leaves_per_gate] {
      if {[string match "$class *" $key]} {
        dict incr spread $count
      }
    }
    set spread [lsort -stride 2 -integer -index 0 $spread]
    puts [format "%-15s %-4s gates by their leaf count: %s" $class $label \
      [join [lmap {leaf_count gates} $spread {format "%d leaves %d" $leaf_count $gates}] ", "]]
  }
}

# core_clk cells per level, gates aside
puts ""
set deepest 0
foreach label $labels {
  set deepest [tcl::mathfunc::max $deepest {*}[dict keys [dict get $results $label core_levels]]]
}
set line [format "%-18s" "core_clk level"]
for {set level 1} {$level <= $deepest} {incr level} {
  append line [format " %3d" $level]
}
puts $line
foreach label $labels {
  set line [format "%-18s" $label]
  for {set level 1} {$level <= $deepest} {incr level} {
    append line [format " %3d" [value $results $label core_levels $level]]
  }
  puts $line
}

# Registers and gates placed elsewhere in the last layout than in the first,
# as the tree builder found them
puts ""
lassign [dict get $places $first] first_sites units
lassign [dict get $places $last] last_sites
set moves {}
dict for {name site} $first_sites {
  if {[dict exists $last_sites $name] && [dict get $last_sites $name] ne $site} {
    lassign $site x y
    lassign [dict get $last_sites $name] other_x other_y
    lappend moves [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($units)}]
  }
}
if {![dict size $first_sites] || ![dict size $last_sites]} {
  exit
}
puts [format "registers and gates at 4_place, %s against %s: %d of %d moved, at most %.2f um" $last $first \
  [llength $moves] [dict size $first_sites] [expr {[llength $moves] ? [tcl::mathfunc::max {*}$moves] : 0}]]
