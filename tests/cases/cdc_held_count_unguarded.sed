# rtl/lqm_cdc.sv whose core reset clears the snapshot holding register to a
# changed value even while the APB side requests, renamed for the miter
s/^module lqm_cdc$/module lqm_cdc_changed/
s/      if (!snapshot_request_core) begin/      if (1'b1) begin/
/if (1'b1) begin/{
n
s/held_count_q <= '0;/held_count_q <= 32'h2;/
}
