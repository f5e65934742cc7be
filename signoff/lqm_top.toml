include = ["signoff/lqm_top.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml"]
design = "designs/lqm_top.json"

[files]
synth = "build/lqm_top/1_synth.v"
def = "build/lqm_top/6_final.def"
gds = "build/lqm_top/6_final.gds"

[[macro]]
name = "lqm_slice"
lef = "build/lqm_slice/lqm_slice.lef"
gds = "build/lqm_slice/6_final.gds"
lib = { slow = "build/lqm_slice/lqm_slice_ss.lib", typical = "build/lqm_slice/lqm_slice_tt.lib", fast = "build/lqm_slice/lqm_slice_ff.lib" }
report = "build/signoff/lqm_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lqm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lqm_top.sdc"]
