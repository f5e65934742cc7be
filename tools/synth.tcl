# gatesyn tools/synth.tcl TOP SDC NETLIST STAGES_DIR REPORTS_DIR RTL...
lassign $argv top sdc_file netlist stages_dir reports_dir
set rtl_files [lrange $argv 5 end]

set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# slow corner, LVT first so that it gives the flops and clock buffers and
# the ps unit, then SLVT, and the register file macro last
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# hardened blocks, as Liberty and LEF pairs
set block_views {}
if {[info exists ::env(SYNTH_BLOCK_VIEWS)]} {
  set block_views $::env(SYNTH_BLOCK_VIEWS)
}
foreach {block_lib block_lef} $block_views {
  read_liberty $block_lib
}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
foreach {block_lib block_lef} $block_views {
  read_lef $block_lef
}
source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so the scan swap after the floorplan would miss
# it. The fractional sizes crowd the pins, and scan flops come only from
# the layout. No clock gates are inferred, and the wrappers' own ICGx1
# instances stay.
set_dont_use [list DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_*]

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $stages_dir
report_results > $reports_dir/synth_results.txt
report_cell_usage > $reports_dir/synth_cells.txt
report_checks -path_count 5 > $reports_dir/synth_paths.txt
write_netlist $netlist
