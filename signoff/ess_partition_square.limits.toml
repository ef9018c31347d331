# ess_partition_square: the specification's targets for one hardened partition in the square outline
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top grid takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5     # each SRAM at full load

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.0333]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "core_area_um2"             # the same cells, taps and SRAMs at 53% utilization, rounded to rows and sites
max = 12150

[[goal]]
figure = "die_area_um2"              # about 158 x 79 um, the core and its rim, so that the top is about square
max = 12600
