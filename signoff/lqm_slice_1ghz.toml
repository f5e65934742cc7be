include = "signoff/lqm_slice_1ghz.limits.toml"
design = "designs/lqm_slice_1ghz.json"

[files]
synth = "build/lqm_slice_1ghz/1_synth.v"
def = "build/lqm_slice_1ghz/6_final.def"
gds = "build/lqm_slice_1ghz/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lqm_slice_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lqm_slice_1ghz.sdc"]

# Each elbow-crossing wire gets 300 ps inside the slice and 667 ps outside it,
# from the plan's split of the grade's period (Timing budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_out_lockup_*"]
reason = "lock-up latches where the chain passes from one clock branch to another, transparent while the launching clock is low, inserted with the scan stitching"
