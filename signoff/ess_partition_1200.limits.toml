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

# The SRAM's power is its Liberty's own at the workload, about 3.4 mW per bank at 1.2 GHz (its
# clock pin alone takes 2 x 1.345 pJ a cycle): the specification's 2.5 mW per SRAM at 900 MHz,
# scaled to 3.33 mW. Nothing is added per instance, so the bank is counted once.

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
