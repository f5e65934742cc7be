include = ["signoff/lqm_top.limits.toml", "signoff/lqm_top.power.toml", "signoff/lqm_top.common.toml"]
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
