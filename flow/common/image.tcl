# Layout picture from a stage DEF (openroad, QT_QPA_PLATFORM=offscreen).
# IMAGE_VIEW=corner draws the notch corner close up with the clock nets,
# the clock buffers, the response pins and their port buffers, and
# IMAGE_VIEW=patch the fix's nets and spares; both need openroad -gui.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach extra_lef $::env(EXTRA_LEFS) {
    read_lef $extra_lef
  }
}
read_def $::env(DEF_FILE)

set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "whole"}]
if {$view eq "whole"} {
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} elseif {$view eq "patch"} {
  # the metal-only fix: its new nets and the spares it uses, in the elbow
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  set block [ord::get_db_block]
  set area ""
  foreach net [$block getNets] {
    if {![string match fix_* [$net getName]]} {
      continue
    }
    gui::highlight_net [$net getName] 0
    foreach iterm [$net getITerms] {
      gui::highlight_inst [[$iterm getInst] getName] 1
      set box [[$iterm getInst] getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  if {$area eq ""} {
    error "image: no net of the fix"
  }
  set units [$block getDefUnits]
  lassign $area x1 y1 x2 y2
  set margin [expr {5 * $units}]
  set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    {expr {double($value) / $units}}]
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
  exit
} else {
  # The elbow, the corner and the base's response pins on the south edge
  # beside the elbow all fit in one view.
  source $::env(FLOW_DIR)/common/notch.tcl
  lassign [notch_corner] notch_x notch_y
  set area [list 0 0 [expr {$notch_x + 100}] [expr {$notch_y + 80}]]

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false

  # the response pins' nets and their port buffers, and the clock buffers
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match rsp* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      set net [$bterm getNet]
      gui::highlight_net [$net getName] 0
      foreach iterm [$net getITerms] {
        gui::highlight_inst [[$iterm getInst] getName] 0
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
    }
  }
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
  exit
}
