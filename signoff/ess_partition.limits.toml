# ess_partition: the specification's targets for one hardened partition
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top grid takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The SRAM's power is its Liberty's own at the workload, 2.56 mW per bank at 900 MHz (its clock
# pin alone takes 2 x 1.345 pJ a cycle): the specification's 2.5 mW per SRAM at full load.
# Nothing is added per instance, so the bank is counted once.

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
figure = "die_area_um2"              # outline frozen at RTL freeze: 103.842 x 120.42 um from 53% utilization
max = 12505
