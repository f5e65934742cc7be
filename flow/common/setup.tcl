# Libraries, views and stage databases for every block script

set design $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results_dir $reports_dir

set_thread_count $::env(NUM_CORES)

# Defaults that a speed grade's settings file (FLOW_SETTINGS) may change:
# setup repair aims at zero slack and runs from the tree on (no placement
# margin), the top's global placement keeps its stock ending, and the tree
# builder clusters the top's ungated registers on its own (a leaf size of
# 0). The slice ends its routing without a hold repair on its extraction.
set setup_aim {}
set place_setup_margin 0
set top_placement_options {}
set ungated_leaf_size 0
set slice_routed_hold_margin {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# technology and cell views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach extra_lef $::env(EXTRA_LEFS) {
    read_lef $extra_lef
  }
}

# Liberty of each corner that the script names in flow_corners before
# sourcing this file, the slow one alone by default. The register file has
# only its typical view, which stands in at every corner.
if {![info exists flow_corners]} {
  set flow_corners slow
}
set lib_dir $platform_dir/lib/NLDM
set corner_tags {slow SS typical TT fast FF}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  set scope [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty {*}$scope $lib_dir/fakeregfile_128x64.lib
  # hardened blocks: EXTRA_LIBS_SLOW, EXTRA_LIBS_TYPICAL, EXTRA_LIBS_FAST
  set block_libs EXTRA_LIBS_[string toupper $corner]
  if {[info exists ::env($block_libs)]} {
    foreach extra_lib $::env($block_libs) {
      read_liberty {*}$scope $extra_lib
    }
  }
}

# Repair keeps to the synthesis cell set. DFFHQx4 has no scan twin, and the
# fractional sizes crowd the pins.
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG*_ASAP7_75t_*}

# A step that the router does better with options of its own runs from a
# hook in the folder that HOOKS_DIR names, and the plain command stands in
# where there is none.
proc run_step {name default} {
  if {[info exists ::env(HOOKS_DIR)] && [file exists $::env(HOOKS_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOKS_DIR)/$name.tcl]
  } else {
    uplevel #0 $default
  }
}

proc load_stage {name} {
  read_db $::results_dir/$name.odb
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc load_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  # The platform's values end at M7, and a grid analysis stops on the top's
  # M8 and M9 straps without theirs, taken from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::dont_use_cells
}
