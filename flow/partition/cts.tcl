# Clock tree and the timing repair behind it
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/partition/pipeline_paths.tcl
source $::env(FLOW_DIR)/partition/scan_chains.tcl
open_stage 7_place

# LVT buffers. The tree is built to four fifths of the 60 ps clock-path limit, since the
# routed wires come out slower than their estimate: built to 60 ps, the leaf buffers
# behind the lane clock gates read up to 74 ps at SS once routed.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The clock gates stay the LVT cells of the RTL; the tree below each gate takes its load.
set_dont_touch [get_cells -hierarchical *u_gate]

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_slew 48
report_clock_skew -digits 1

# The chains are stitched again with the flops of each leaf of the tree together, since
# shift paths between leaves need hold buffers and those within a leaf do not.
stitch_chains {apply {{flop} {[[$flop findITerm CLK] getNet] getName}}} $results_dir/8_cts.chains.txt

# The port budgets follow the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
check_constrained
check_supplies {VDD VSS}

save_stage 8_cts
report_stage 8_cts
report_pipeline 8_cts
