include = "signoff/ess_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth/ess_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ess_top_func.sdc", "constraints/ess_top_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ess_top_shift.sdc", "constraints/ess_top_crossings.sdc"]

[[macro]]
name = "ess_partition"
lef = "build/partition/views/ess_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/views/ess_partition_ss.lib", typical = "build/partition/views/ess_partition_tt.lib", fast = "build/partition/views/ess_partition_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves single transfers and needs only htrans[1] to tell an active transfer from IDLE or BUSY; burst kind and protection carry nothing for a register block"
