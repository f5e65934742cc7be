# lqm_slice clock tree, then setup repair at SS and hold repair at FF
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 4_place
load_timing
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# The builder would put the register files on a macro tree of their own,
# clocked well before the flops, so their clock pins leave the net until
# the register tree stands.
set sram_clock_pins [detach_clock_pins fakeregfile_128x64 {rclk wclk}]
set lockups [detach_lockup_clocks]

# The slice keeps 40 ps of the 100 ps that the hierarchy may spend on skew.
set clock_skew_limit 40
estimate_parasitics -placement
run_step clock_tree clock_tree_synthesis
hang_on_register_tree $sram_clock_pins {BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
attach_lockup_clocks $lockups

# Port budgets count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

# The kit's delay cells serve hold repair once the tree stands, as at the
# top.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
estimate_parasitics -placement
repair_all

legalize 5_cts

estimate_parasitics -placement
report_stage 5_cts
report_clock_tree 5_cts

save_stage 5_cts
