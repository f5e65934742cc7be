# lqm_slice constraints of the 1 GHz grade, ps and fF

# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it
# unset and times the func clock with scan_en free, so that shift paths
# get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# core_clk
set core_period 1000
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan enable
if {$mode eq "func"} {
  # Functional mode holds scan shift off, as the interface specification requires.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so the chains and the gate enables are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers are left out of the block's timing views (ABSTRACT_VIEW=1),
# because the view would count the clock driver into every arc.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(ABSTRACT_VIEW)] || !$::env(ABSTRACT_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Each elbow-crossing wire leaves 300 ps to the slice, and the outside gets
# the rest of the period less setup uncertainty: 1000 - 33 - 300 = 667 ps.
set slice_side 300
set outside_delay [expr {1000 - 33 - $slice_side}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# request, response, credit, idle and scan ports
set_input_delay {*}$outside -max $outside_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset feed-through
set reset_gated [get_ports {req_credit rsp_valid}]

# The reset forces req_credit and rsp_valid low through gates as soon as it
# asserts, and the other gate input is already low when it releases, so
# these paths carry only the asynchronous assertion. They are bounded to
# the slice's 350 ps between the outside budgets of both ports.
set_max_delay [expr {2 * $outside_delay + $slice_side}] -ignore_clock_latency \
  -from [get_ports core_rst_n] -to $reset_gated
# The assertion has no hold relation to the clock.
set_false_path -hold -from [get_ports core_rst_n] -to $reset_gated

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it gets twice the cells'
# derate. Its setup and hold checks grow by 10% at both ends, since a
# shorter check would only help.
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late 1.10 -cell_delay $register_file
set_timing_derate -early 1.10 -cell_check $register_file
set_timing_derate -late 1.10 -cell_check $register_file
