# OpenROAD's extraction of a routed level, which its last hold repair reads:
#   LEF_FILES=... DEF_FILE=... SPEF_FILE=... PLATFORM_DIR=... openroad -exit extract.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance, so each takes the
# platform's figure for its via layer (kilohms there).
set channel [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
