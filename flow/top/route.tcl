# Detailed route, and repair on the extracted wires
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
set ::clock_tree_built 1
open_stage 9_global_route

set_extraction_rules_file $platform_dir/rcx_patterns.rules
detailed_route -output_drc $reports_dir/10_route.drc.rpt -verbose 1

# Setup and hold on the extracted wires, where the router in use has a repair of its own
set extraction_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
flow_hook routed_repair

set violations [router_violations $reports_dir/10_route.drc.rpt]
puts "route: $violations router violations"

save_stage 10_route
extract_parasitics {*}$extraction_options
time_extracted $results_dir/10_route.spef
report_stage 10_route
report_clocks 10_route
set summary [open $reports_dir/10_route.summary.txt a]
puts $summary "router violations $violations"
close $summary
