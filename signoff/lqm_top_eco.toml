include = ["signoff/lqm_top.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml"]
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

# chip integration's budgets for the ECO revision: 555 ps outside on both
# channels, in both directions
[[timing.port]]
name = "req*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rsp*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
