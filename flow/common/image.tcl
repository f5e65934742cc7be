# Layout picture from a stage DEF (openroad, QT_QPA_PLATFORM=offscreen)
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
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
