# lqm_top clock trees, then setup repair at SS and hold repair at FF
set flow_corners {slow fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/block_clock.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/notch.tcl
source $::env(FLOW_DIR)/common/leaf_clusters.tcl
source $::env(FLOW_DIR)/common/stages.tcl
source $::env(FLOW_DIR)/common/report.tcl

load_stage 4_place
load_timing
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The ECO brings the response pins and their buffers to the notch's edges
# beside the elbow, and a trunk along those edges would take their coupling
# into the skew that the ECO may not change. Strips along both edges are
# closed to the tree's cells while it is built, so its wires keep to the
# slice side of the corridors.
lassign [notch_corner] notch_x notch_y
set clear_depth 12.0
set clear_length 66.0
set strip_boxes [list \
  [list [expr {$notch_x - $clear_depth}] [expr {$notch_y - $clear_depth}] $notch_x [expr {$notch_y + $clear_length}]] \
  [list $notch_x [expr {$notch_y - $clear_depth}] [expr {$notch_x + $clear_length}] $notch_y]]

# With a leaf size, as a speed grade may set, the ungated registers get
# leaves of their own that the builder keeps, so that their count stays put
# when the placement moves. The leaves stand clear of the strips and are
# made legal before the strips are closed, since legalizing with the strips
# closed moved 17,805 cells, up to 23.5 um, on the 900 MHz placement.
if {$ungated_leaf_size > 0} {
  insert_ungated_leaves core_clk $ungated_leaf_size $strip_boxes
  legalize "5_cts leaves"
}

set clear_strips [lmap box $strip_boxes {create_blockage -region $box}]

set lockups [detach_lockup_clocks]

# The cells can stand only in the elbow, the corridors and the APB corner, so
# the trunk runs from the elbow up and along the corridors.
set clock_skew_limit 50
estimate_parasitics -placement
run_step clock_tree clock_tree_synthesis
foreach blockage $clear_strips {
  odb::dbBlockage_destroy $blockage
}
attach_lockup_clocks $lockups

# The builder balances each slice's clock pin on the latest of its flops, so
# the slices' flops sit up to the slice's own skew ahead of the top's. A short
# chain of buffers at each slice pin brings the middle of the slice's
# insertion delay from its view onto the top's mean register latency, 4%
# later than this stage's estimate of it. Routed and extracted, the top's
# own registers come about that much later: on the 1.2 base, the slices'
# middle sat 6 to 37 ps ahead of them at SS where this stage had them within
# 6 ps, and the base read 93.6 ps of skew.
balance_block_clock_pins core_clk {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {1 2 3} 0.04

set ::clock_tree_built 1
read_sdc $sdc_file

# The builder's trunk buffers drive up to about 40 ps of slew at SS, and the
# clock gates are held to the same once the cells stand legal, ahead of
# repair. Legalizing after the tree moves some gates away from their
# buffers: on the 1.2 base the channel 1 skid register's gate came to stand
# 18 um from where the tree was built and 36 um from the buffer in the
# middle of its 101 registers, and drove that wire with 80 ps of slew at
# SS. Those registers were then the port registers furthest from the mean
# (38 ps), hold repair padded the request inputs into them, and the ECO's
# wires beside their trunk took them over the 5% port window.
legalize "5_cts tree"
if {[llength [size_clock_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx5_ASAP7_75t_L} 40]]} {
  legalize "5_cts gates"
}

# The constraints carry 8 ps of hold uncertainty, and the routed top is
# repaired again on its extracted wires. The router's repair also pads
# endpoints that meet hold narrowly unless the margin is below zero, which
# only the routed repair keeps, so here the margin is just under zero.
# The kit's delay cells stay barred while the tree is built, so that the
# builder takes none, and serve hold repair from here on. With buffers
# alone this step strung 644 hold buffers in chains of three to five on the
# request inputs, whose registers sit under clock gates after the mean
# arrival that the port delays count from.
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
estimate_parasitics -placement
repair_all -0.01

legalize "5_cts repair"

estimate_parasitics -placement
report_stage 5_cts
report_clock_tree 5_cts

save_stage 5_cts
