# ess_top, speed grade 1200: the specification's targets for the assembled top at 1.2 GHz, in
# the outline of the 900 MHz grade; the fabric clock stays at 450 MHz
kind = "block"
kit = "asap7"
cells = 28000                      # twice the 14,000-cell estimate of the spine

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the partitions take the other half

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833               # crossings and asynchronous resets, one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.222                  # 450 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.0666]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "payload_*"
modes = ["func"]
input_ns = [0.0, 0.375]            # 45% of the period outside, as 500 ps at 900 MHz
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.417]            # 50% of the period outside, as 555 ps at 900 MHz
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.1]              # AHB-Lite on the 450 MHz fabric clock, as in the 900 MHz grade
output_ns = [0.0, 1.1]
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
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_amplitudes_per_ns"   # FIGURE amplitudes_per_ns from the sustained workload: 64 x 1.2 GHz
min = 76.8

[[goal]]
figure = "die_area_um2"              # the outline of the 900 MHz grade, 243.81 x 520.02 um
max = 126787
