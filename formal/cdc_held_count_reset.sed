# rtl/lqm_cdc.sv with bit 1 of the snapshot holding register's reset value
# set, renamed for the miter
s/^module lqm_cdc$/module lqm_cdc_changed/
/if (!snapshot_request_core) begin/{
n
s/held_count_q <= '0;/held_count_q <= 32'h2;/
}
