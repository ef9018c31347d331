include = "signoff/ess_partition_1200.limits.toml"
design = "designs/ess_partition_1200.json"

[files]
synth = "build/1200/partition/synth/ess_partition.v"
def = "build/1200/partition/final.def"
gds = "build/1200/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200.sdc", "constraints/ess_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1200.sdc", "constraints/ess_partition_shift.sdc"]

# First budget set of the grade: 65% of the period where the spine of release 1.3 used less,
# and its measured share plus 30 ps where it used more
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.541]
output_ns = [0.0, 0.541]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.575]

[[timing.port]]
name = "result_hold"
modes = ["func"]
input_ns = [0.0, 0.575]

# Revised once from flat timing at the grade: the scan ports, whose spine kept less than 30 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.605]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.19]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.205]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL ties scan_out low"

[power]
workload = "test=workload,period_ns=0.833,fabric_ns=2.222"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset from a spine register and holds no reset synchronizer, so test_mode has nothing to bypass inside; the port stays for a uniform scan interface"
