include = "signoff/ess_partition_square.limits.toml"
design = "designs/ess_partition_square.json"

[files]
synth = "build/square/partition/synth/ess_partition.v"
def = "build/square/partition/final.def"
gds = "build/square/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/outline_square.sdc", "constraints/ess_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/outline_square.sdc", "constraints/ess_partition_shift.sdc"]

# First budget set: the spine keeps 65% of the period at every partition port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Revised budget from flat timing: the scan ports run straight from the top's scan pins,
# so the spine's share there also holds the wire down the spine
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.725]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.755]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.17]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties scan_out low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a spine register and holds no reset synchronizer, so test_mode has nothing to bypass inside; the port stays for a uniform scan interface"
