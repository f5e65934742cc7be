# Picture of the notch corner from a routed top DEF (openroad -gui with
# QT_QPA_PLATFORM=offscreen): the clock nets, the port buffers and the pins
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
foreach extra_lef $::env(EXTRA_LEFS) {
  read_lef $extra_lef
}
read_def $::env(DEF_FILE)

# the notch: the hard blockage in the die's north-east corner
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {[$box xMin] / double($units)}]
    set notch_y [expr {[$box yMin] / double($units)}]
  }
}

# The elbow, the corner and the base's response pins on the south edge
# beside the elbow all fit in one view.
set area [list 0 0 [expr {$notch_x + 100}] [expr {$notch_y + 80}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

# the response pins' nets and their port buffers, and the clock buffers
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
save_image -area $area -resolution 0.2 $::env(IMAGE_FILE)
exit
