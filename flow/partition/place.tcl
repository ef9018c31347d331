# Port buffers, electrical and setup repair, and detailed placement
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/partition/pipeline_paths.tcl
open_stage 6_stitch

estimate_parasitics -placement

# A buffer on every port that switches, then slew, capacitance and fan-out, which also
# builds the scan_en tree
buffer_ports
repair_design

# Setup at the slow corner, before the tree, so that the tree starts from met paths
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring

# Stop on illegal cells or macros, an untimed endpoint or an open supply pin
check_placement -verbose
check_macros
check_constrained
check_supplies {VDD VSS}

save_stage 7_place
report_stage 7_place
report_pipeline 7_place
