include = ["signoff/lqm_top_1ghz.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml"]
design = "designs/lqm_top_1ghz.json"

# The grade takes the fix's change into synthesis, so equivalence is
# judged against a synthesis of the patched RTL.
[files]
synth = "build/lqm_top_1ghz/1_synth.v"
def = "build/lqm_top_1ghz/6_final.def"
gds = "build/lqm_top_1ghz/6_final.gds"

[[macro]]
name = "lqm_slice"
lef = "build/lqm_slice_1ghz/lqm_slice.lef"
gds = "build/lqm_slice_1ghz/6_final.gds"
lib = { slow = "build/lqm_slice_1ghz/lqm_slice_ss.lib", typical = "build/lqm_slice_1ghz/lqm_slice_tt.lib", fast = "build/lqm_slice_1ghz/lqm_slice_ff.lib" }
report = "build/signoff/lqm_slice_1ghz/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lqm_top_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lqm_top_1ghz.sdc"]
