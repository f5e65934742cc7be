# rtl/lqm_slice_rsp_queue.sv with entry 3 also taking every second response
# that is written behind a stored first one, renamed for the miter
s/^module lqm_slice_rsp_queue$/module lqm_slice_rsp_queue_changed/
s/(store_first ? write_select_next\[k\] : write_select\[k\])/(store_first ? (write_select_next[k] | (k == 3)) : write_select[k])/
