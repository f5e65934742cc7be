# lqm_top constraints, ps and fF, with the slices as hardened blocks

# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it
# unset and times the func clocks with scan_en free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# clocks
set core_period 1111
set apb_period 10000
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 33 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# scan enable
if {$mode eq "func"} {
  # Functional mode holds scan shift off, as the interface specification requires.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so the chains and the gate enables are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
if {![info exists ::env(ABSTRACT_VIEW)] || !$::env(ABSTRACT_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# APB slave, 4 ns each way
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n scan_in[9]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# request and response channels, core reset and core scan chains: the
# request pin to ingress register budget is 633 ps, of which 445 ps are
# outside, and the same for egress register to response pin
set core_inputs [get_ports {req*_valid req*_data* rsp*_ready core_rst_n scan_in[0] scan_in[1] scan_in[2] \
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {req*_ready rsp*_valid rsp*_data* scan_out[0] scan_out[1] scan_out[2] \
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 445 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 445 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan_en reaches registers of both clocks
set_input_delay {*}$core_outside -max 445 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max 445 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

if {$mode eq "flow"} {
  # The flow leaves scan_en free only to get hold repair on the shift paths.
  # Shift runs it at 10 ns, so its setup to core_clk registers gets nine
  # core periods here too.
  set_multicycle_path 9 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
  # hold stays at the launch edge
  set_multicycle_path 8 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
  # scan_en has a delay on each clock so that each domain's registers see
  # it on their own clock. The mixed pairs are no paths of the design.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
  # the same the other way
  set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# clock crossings in lqm_cdc
set sync_first_stages [get_cells {u_cdc.u_*_sync.first_stage*}]
set held_config [get_cells {u_cdc.held_seed_q* u_cdc.held_base_q*}]
set held_count [get_cells {u_cdc.held_count_q*}]

# Single-bit controls from apb_clk registers cross only into the first
# stage of an lqm_sync. One core period keeps each wire short and the skew
# between a handshake's bits small.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $sync_first_stages
# Hold has no meaning between the unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks apb_clk] -to $sync_first_stages
# The same for the synchronizers on the APB side, fed from core_clk registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
# Hold has no meaning between the unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages

# The holding registers load at the apb_clk edge that raises the
# acknowledge, and the core samples them only after the acknowledge has
# passed its two-flop synchronizer, so one core period bounds the word's skew.
set_max_delay $core_period -ignore_clock_latency -from $held_config -to [get_clocks core_clk]
# The copy is taken while the holding registers stand still.
set_false_path -hold -from $held_config -to [get_clocks core_clk]
# The error count snapshot holds still while the APB side waits for the
# synchronized acknowledge, and gets the same bound.
set_max_delay $core_period -ignore_clock_latency -from $held_count -to [get_clocks apb_clk]
# The snapshot is taken while the holding register stands still.
set_false_path -hold -from $held_count -to [get_clocks apb_clk]

# reset feed-through of the slices
set slice_resets [get_pins {u_slice*/core_rst_n}]
set slice_gated [get_pins {u_slice*/req_credit u_slice*/rsp_valid}]

# Each slice forces req_credit and rsp_valid low through gates as soon as
# its reset asserts, and the other gate input is already low when the reset
# releases. Only the assertion passes, so the round trip from the reset
# synchronizer through a far slice back to the landing registers gets two
# core periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -through $slice_resets -through $slice_gated
# The assertion has no hold relation to the clock.
set_false_path -hold -through $slice_resets -through $slice_gated

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
