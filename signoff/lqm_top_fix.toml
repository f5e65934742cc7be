include = ["signoff/lqm_top.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml",
  "signoff/lqm_top_eco.budgets.toml"]
design = "designs/lqm_top_fix.json"

# The fix changes the ingress's status logic, so equivalence is judged
# against a synthesis of the patched RTL.
[files]
synth = "build/lqm_top_fix/1_synth.v"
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

[frozen]
start = "build/lqm_top_eco/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the fix is made in metal only, on spare cells of the ECO revision: the new nets and the old nets routed again lie on M1 to M3, and the reset copies above M3 that feed bit 3 are only trimmed at their lost pins on M2 and V2"
