# Clock tree cells of lqm_top layouts by role and class, side by side:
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

# Slice pin chain buffers between each slice's clock pin and the tree
proc chain_lengths {block} {
  set lengths {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [set pin [$inst findITerm core_clk]] eq "NULL"} {
      continue
    }
    set length 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match block_clock_* [$driver getName]]} {
        break
      }
      incr length
      set net [[$driver findITerm A] getNet]
    }
    dict set lengths [$inst getName] $length
  }
  return $lengths
}

# The unit that a gate belongs to: its name less the gate itself and any
# entry index
proc gate_unit {name} {
  regsub {\.[^.]+\.u_icg$} $name {} unit
  regsub {\.g_\w*entry\\?\[\d+\\?\]$} $unit {} unit
  return [string map {\\ {}} $unit]
}

# Lines of counts with the change from each layout to the next
proc count_table {title rows labels results key} {
  set line [format "%-20s" $title]
  foreach label $labels {
    append line [format " %6s" $label]
  }
  foreach previous [lrange $labels 0 end-1] label [lrange $labels 1 end] {
    append line [format " %9s" "$previous>$label"]
  }
  puts $line
  foreach {row classes} $rows {
    set line [format "%-20s" $row]
    set counts {}
    foreach label $labels {
      set count 0
      foreach class $classes {
        incr count [value $results $label $key $class]
      }
      lappend counts $count
      append line [format " %6d" $count]
    }
    foreach previous [lrange $counts 0 end-1] count [lrange $counts 1 end] {
      append line [format " %+9d" [expr {$count - $previous}]]
    }
    puts $line
  }
}

set class_order {
  "shared trunk" "trunk to gates" "gate feeders" "trunk to slices" "slice feeders" "slice pin chains"
  "root upper" "root leaves"
  "channel gates" "channel upper" "channel leaves"
  "landing gates" "landing upper" "landing leaves"
  "apb upper" "apb leaves" "not reached"
}

# The trunk ends at the branch points: the gates, the slice pins and the
# first buffer that reaches ungated registers alone.
set roles {
  "trunk"                {"shared trunk" "trunk to gates" "gate feeders" "trunk to slices" "slice feeders"}
  "branches, root"       {"root upper"}
  "branches, channel"    {"channel upper"}
  "branches, landing"    {"landing upper"}
  "leaves, root"         {"root leaves"}
  "leaves, channel"      {"channel leaves"}
  "leaves, landing"      {"landing leaves"}
  "slice pin chains"     {"slice pin chains"}
  "clock gates"          {"channel gates" "landing gates"}
  "apb trunk"            {"apb upper"}
  "apb leaves"           {"apb leaves"}
  "not reached"          {"not reached"}
  "total"                {"total"}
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
  set branch_counts {}
  set leaf_counts {}
  set gate_sizes {}
  dict for {inst present} $cells {
    if {![dict exists $info $inst]} {
      dict incr counts "not reached"
      continue
    }
    set fields [dict get $info $inst]
    set class [cell_class $inst $fields]
    set domain [dict get $fields domain]
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} size
    dict incr counts $class
    dict lappend levels $class [dict get $fields level]
    if {[dict get $fields clock] eq "core_clk" && ![is_gate $inst]} {
      dict incr core_levels [dict get $fields level]
    }
    if {[is_gate $inst]} {
      dict incr gate_sizes $size
      dict incr branch_counts $inst 0
      dict incr leaf_counts $inst 0
    }
    if {[string match *leaves $class]} {
      set drives [dict get $fields drives]
      dict lappend leaves $class [list [llength [lsearch -all $drives register]] \
        [llength [lsearch -all $drives latch]] [net_span [output_net $inst] $units] $size]
    }
    if {$domain ne "root" && [string match *upper $class]} {
      dict incr branch_counts $domain
    }
    if {$domain ne "root" && [string match *leaves $class]} {
      dict incr leaf_counts $domain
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
    branch_counts $branch_counts leaf_counts $leaf_counts gate_sizes $gate_sizes chains [chain_lengths $block] \
    levels [dict map {class found} $levels {
      format %d-%d [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]}]]
}

# cells by role, then by class with their levels
count_table role $roles $labels $results counts
puts ""
count_table class [concat {*}[lmap class $class_order {list $class [list $class]}]] $labels $results counts
puts ""
set line [format "%-20s" "levels"]
foreach label $labels {
  append line [format " %-12s" $label]
}
puts $line
foreach class $class_order {
  set line [format "%-20s" $class]
  foreach label $labels {
    append line [format " %-12s" [value $results $label levels $class -]]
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

# branch buffers and leaves under each gate, and the units whose gates
# drive a branch of more than one buffer
puts ""
foreach kind {channel landing} {
  foreach label $labels {
    set by_branches {}
    set by_leaves {}
    set deep {}
    dict for {gate upper} [dict get $results $label branch_counts] {
      if {[gate_kind $gate] ne $kind} {
        continue
      }
      dict incr by_branches $upper
      dict incr by_leaves [dict get $results $label leaf_counts $gate]
      if {$upper > 1} {
        dict lappend deep [gate_unit [$gate getName]] $upper
      }
    }
    puts [format "%-8s gates %-4s by branch buffers: %s; by leaves: %s" $kind $label \
      [join [lmap {count gates} [lsort -stride 2 -integer -index 0 $by_branches] {format "%d x%d" $count $gates}] ", "] \
      [join [lmap {count gates} [lsort -stride 2 -integer -index 0 $by_leaves] {format "%d x%d" $count $gates}] ", "]]
    dict for {unit uppers} $deep {
      puts [format "%-8s       %-4s %s: %d gates with %d branch buffers" "" $label $unit [llength $uppers] \
        [tcl::mathop::+ {*}$uppers]]
    }
  }
}

# gate sizes and slice pin chains
puts ""
foreach label $labels {
  set sizes [dict get $results $label gate_sizes]
  puts [format "clock gates %-4s %s" $label [join [lmap size [lsort [dict keys $sizes]] {
    format "%s %d" $size [dict get $sizes $size]}] ", "]]
}
foreach label $labels {
  set chains [dict get $results $label chains]
  puts [format "pin chains  %-4s %s" $label [join [lmap slice [lsort [dict keys $chains]] {
    format "%s %d" $slice [dict get $chains $slice]}] ", "]]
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

# Registers and gates placed elsewhere in each layout than in the one
# before, as the tree builder found them
puts ""
foreach previous [lrange $labels 0 end-1] label [lrange $labels 1 end] {
  lassign [dict get $places $previous] previous_sites units
  lassign [dict get $places $label] sites
  if {![dict size $previous_sites] || ![dict size $sites]} {
    puts "registers and gates at 4_place, $label against $previous: no placement to compare"
    continue
  }
  set moves {}
  set common 0
  dict for {name site} $previous_sites {
    if {![dict exists $sites $name]} {
      continue
    }
    incr common
    if {[dict get $sites $name] ne $site} {
      lassign $site x y
      lassign [dict get $sites $name] other_x other_y
      lappend moves [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($units)}]
    }
  }
  set mean [expr {[llength $moves] ? [tcl::mathop::+ {*}$moves] / [llength $moves] : 0}]
  puts [format "registers and gates at 4_place, %s against %s: %d of %d moved, by %.2f um on average, at most %.2f um" \
    $label $previous [llength $moves] $common $mean [expr {[llength $moves] ? [tcl::mathfunc::max {*}$moves] : 0}]]
}
