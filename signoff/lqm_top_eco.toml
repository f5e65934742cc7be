include = ["signoff/lqm_top.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml",
  "signoff/lqm_top_eco.budgets.toml"]
design = "designs/lqm_top.json"

# The ECO changes no RTL, so the base's synthesized netlist stays the
# reference for equivalence.
[files]
synth = "build/lqm_top/1_synth.v"
def = "build/lqm_top_eco/6_final.def"
gds = "build/lqm_top_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/lqm_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/lqm_top_eco.sdc"]

[frozen]
start = "build/lqm_top/6_final.def"
keep = ["logic", "clock_tree", "outline"]
