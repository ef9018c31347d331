# Global route, and repair on its wires
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
set ::clock_tree_built 1
open_stage 8_cts

global_route -congestion_iterations 30 -congestion_report_file $reports_dir/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repairs move cells, so the routes of what they touch are redone at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/9_global_route.congestion.rpt
check_placement -verbose

save_stage 9_global_route
estimate_parasitics -global_routing
report_stage 9_global_route
report_clocks 9_global_route
