# ess_top_square: the specification's targets for the assembled top in the square outline
kind = "block"
kit = "asap7"
cells = 28000                      # twice the 14,000-cell estimate of the spine

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the partitions take the other half

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111               # crossings and asynchronous resets, one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.0333]   # hold 8 ps, setup 3% of the period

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
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.1]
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
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_amplitudes_per_ns"   # FIGURE amplitudes_per_ns from the sustained workload
min = 57.6

[[goal]]
figure = "die_area_um2"              # about 352 x 356 um, four mirrored pairs of the square partition and the spine, no more than the tall top
max = 126787
