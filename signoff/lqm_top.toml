include = "signoff/lqm_top.limits.toml"
design = "designs/lqm_top.json"

[files]
synth = "build/lqm_top/1_synth.v"
def = "build/lqm_top/6_final.def"
gds = "build/lqm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lqm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lqm_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lqm_slice"
lef = "build/lqm_slice/lqm_slice.lef"
gds = "build/lqm_slice/6_final.gds"
lib = { slow = "build/lqm_slice/lqm_slice_ss.lib", typical = "build/lqm_slice/lqm_slice_tt.lib", fast = "build/lqm_slice/lqm_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"
