include = ["signoff/lqm_top.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml",
  "signoff/lqm_top_eco.budgets.toml"]
design = "designs/lqm_top_fix.json"

# The fix changes the ingress's status logic, so equivalence is judged
# against a synthesis of the patched RTL.
[files]
synth = "build/lqm_top_fix_base/1_synth.v"
def = "build/lqm_top_fix/6_final.def"
gds = "build/lqm_top_fix/6_final.gds"

[[macro]]
name = "lqm_slice"
lef = "build/lqm_slice/lqm_slice.lef"
gds = "build/lqm_slice/6_final.gds"
lib = { slow = "build/lqm_slice/lqm_slice_ss.lib", typical = "build/lqm_slice/lqm_slice_tt.lib", fast = "build/lqm_slice/lqm_slice_ff.lib" }
report = "build/signoff/lqm_slice/report.json"

[[mode]]
name = "func"
sdc = ["eco/lqm_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/lqm_top_eco.sdc"]

# The ECO script works on the fix's own base, the patched RTL laid out by
# the base's flow.
[frozen]
start = "build/lqm_top_fix_base/6_final.def"
keep = ["logic", "clock_tree", "outline"]
