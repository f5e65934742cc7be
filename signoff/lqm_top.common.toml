# Entries that every revision and grade of lqm_top shares. Each names its
# own slice.

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "constant_output"
names = ["rsp0_data[104]", "rsp0_data[105]", "rsp0_data[106]", "rsp0_data[107]", "rsp0_data[108]", "rsp0_data[109]", "rsp0_data[110]", "rsp0_data[111]", "rsp0_data[112]", "rsp0_data[113]", "rsp0_data[114]", "rsp0_data[115]", "rsp0_data[116]", "rsp0_data[117]", "rsp0_data[118]", "rsp0_data[119]", "rsp0_data[120]", "rsp0_data[121]", "rsp0_data[122]", "rsp0_data[123]", "rsp0_data[124]", "rsp0_data[125]", "rsp0_data[126]", "rsp0_data[127]", "rsp1_data[104]", "rsp1_data[105]", "rsp1_data[106]", "rsp1_data[107]", "rsp1_data[108]", "rsp1_data[109]", "rsp1_data[110]", "rsp1_data[111]", "rsp1_data[112]", "rsp1_data[113]", "rsp1_data[114]", "rsp1_data[115]", "rsp1_data[116]", "rsp1_data[117]", "rsp1_data[118]", "rsp1_data[119]", "rsp1_data[120]", "rsp1_data[121]", "rsp1_data[122]", "rsp1_data[123]", "rsp1_data[124]", "rsp1_data[125]", "rsp1_data[126]", "rsp1_data[127]"]
reason = "bits 127:104 of the response word are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "req0_data[100]", "req0_data[101]", "req0_data[102]", "req0_data[103]", "req0_data[104]", "req0_data[105]", "req0_data[106]", "req0_data[107]", "req0_data[108]", "req0_data[109]", "req0_data[110]", "req0_data[111]", "req0_data[112]", "req0_data[113]", "req0_data[114]", "req0_data[115]", "req0_data[116]", "req0_data[117]", "req0_data[118]", "req0_data[119]", "req0_data[120]", "req0_data[121]", "req0_data[122]", "req0_data[123]", "req0_data[124]", "req0_data[125]", "req0_data[126]", "req0_data[127]", "req1_data[100]", "req1_data[101]", "req1_data[102]", "req1_data[103]", "req1_data[104]", "req1_data[105]", "req1_data[106]", "req1_data[107]", "req1_data[108]", "req1_data[109]", "req1_data[110]", "req1_data[111]", "req1_data[112]", "req1_data[113]", "req1_data[114]", "req1_data[115]", "req1_data[116]", "req1_data[117]", "req1_data[118]", "req1_data[119]", "req1_data[120]", "req1_data[121]", "req1_data[122]", "req1_data[123]", "req1_data[124]", "req1_data[125]", "req1_data[126]", "req1_data[127]"]
reason = "the interface specification ignores apb_paddr[1:0] and the reserved request bits 127:100"

[[allow]]
what = "latch"
names = ["scan_out_8_lockup_*"]
reason = "lock-up latches where chain 8 passes from one clock branch to another, transparent while the launching clock is low, inserted with the scan stitching"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_cdc.load_ack_q", "u_cdc.load_request_q", "u_cdc.snapshot_ack_q", "u_cdc.snapshot_request_q", "u_core_control.active", "u_core_control.core_empty"]
reason = "the enable, the four-phase handshake lines and the status levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]"]
modes = ["func"]
reason = "the synchronized core reset reaches the APB side only through a two-flop synchronizer, as the core-in-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_seed_q", "u_cdc.held_base_q"]
to = ["u_core_control.seed_copy", "u_core_control.base_copy"]
reason = "the APB side holds seed and base steady from its acknowledge until the request falls, and the core samples them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_count_q"]
to = ["u_cdc.snapshot_value"]
reason = "the core holds the count steady while the snapshot acknowledge is high, and the APB side samples it only after the synchronized acknowledge"
