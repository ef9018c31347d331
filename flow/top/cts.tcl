# Clock trees of both clocks, the scan chains again by leaf, and the timing repair behind them
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/top/scan_chains.tcl
open_stage 7_place

# LVT buffers, sharp enough edges at the clock pins for the slew limit at the slow corner
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The partitions' clock pins are sinks with the insertion delay of their timing model, so
# the tree drives them that much ahead of the spine's registers, and the partitions' port
# registers are clocked with the spine's. The payload, FEC and AHB port registers stay on
# the main tree: their budgets count from the mean arrival, which they sit at, and sign-off
# holds registers on port paths within a few per cent of the period of it, so an early
# branch for them would gain nothing and risk that check.
#
# Skew on purpose would move the partitions off the spine's mean, so where the tree builder
# spends skew on timing its hook bounds that at the limit below.
set clock_skew_limit 20
set clock_tree_options [list -buf_list $clock_buffers -max_slew $clock_build_slew]
flow_hook clock_tree

estimate_parasitics -placement
clock_tree_synthesis {*}$clock_tree_options
report_clock_skew -digits 1

# Shift paths between leaves meet the tree's skew and its derates, and need hold buffers,
# while those within a leaf do not, so the chains are stitched again leaf by leaf.
stitch_chains {apply {{flop} {[[$flop findITerm CLK] getNet] getName}}} $results_dir/8_cts.chains.txt

# The port budgets follow the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement -verbose
check_constrained
check_supplies {VDD VSS}

save_stage 8_cts
report_stage 8_cts
report_clocks 8_cts
