# lqm_top constraints of the ECO revision: the base constraints, with the
# request and response channels' outside delays raised from 445 to 555 ps
source constraints/lqm_top.sdc

# Both directions of both channels get the chip's new budget, ready lines
# too, so the pin to register budget is 1111 - 555 - 33 = 523 ps. A later
# set_input_delay or set_output_delay replaces the base's -max value.
set channel_inputs [get_ports {req*_valid req*_data* rsp*_ready}]
set channel_outputs [get_ports {req*_ready rsp*_valid rsp*_data*}]
set_input_delay {*}$core_outside -max 555 $channel_inputs
set_output_delay {*}$core_outside -max 555 $channel_outputs
