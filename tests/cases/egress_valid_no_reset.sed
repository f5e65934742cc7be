# rtl/lqm_egress.sv without the reset of the response valid flop
/if (!core_reset_n) begin/{
n
/out_valid_q <= 1'b0;/d
}
