# Hand-off views of a routed level, one corner a session (VIEW_CORNER):
# timing model, and the LEF abstract from the slow session
set flow_corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 6_final

# With several corners loaded, every view would get the slow clock-to-output.
# The views also leave out the port drivers, since a timing model counts the
# clock driver into every arc.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
load_timing
read_spef $results_dir/6_final.spef

set suffix [dict get {slow ss typical tt fast ff} $flow_corners]
write_timing_model -library_name ${design}_$suffix -cell_name $design $results_dir/${design}_$suffix.lib
if {$flow_corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
