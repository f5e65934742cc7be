# Layout picture from a stage DEF (openroad, QT_QPA_PLATFORM=offscreen).
# IMAGE_VIEW=corner draws the notch corner close up with the clock nets,
# the clock buffers, the response pins and their port buffers, and needs
# openroad -gui.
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

if {![info exists ::env(IMAGE_VIEW)] || $::env(IMAGE_VIEW) ne "corner"} {
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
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
