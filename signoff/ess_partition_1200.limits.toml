# ess_partition, speed grade 1200: the specification's targets for one hardened partition at
# 1.2 GHz, in the outline of the 900 MHz grade
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top grid takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.33    # each SRAM at full load: 2.5 mW at 900 MHz, scaled to 1.2 GHz

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "die_area_um2"              # the outline of the 900 MHz grade, 103.842 x 120.42 um
max = 12505
