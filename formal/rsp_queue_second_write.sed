# rtl/lqm_slice_rsp_queue.sv with entry 3 always selected for a second
# response while the first is sent at once, renamed for the miter
s/^module lqm_slice_rsp_queue$/module lqm_slice_rsp_queue_changed/
s/(store_first ? write_select_next\[k\] : write_select\[k\])/(store_first ? write_select_next[k] : (write_select[k] | (k == 3)))/
