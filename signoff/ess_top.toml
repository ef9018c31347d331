include = "signoff/ess_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ess_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ess_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
