# Detailed route, and repair on the extracted wires
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/partition/pipeline_paths.tcl
set ::clock_tree_built 1
open_stage 9_global_route

set_extraction_rules_file $platform_dir/rcx_patterns.rules
detailed_route -output_drc $reports_dir/10_route.drc.rpt -verbose 1

# Setup and hold on the extracted wires, with the hold margin of the earlier stages
set hold_repair_margin 5
set extraction_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
flow_hook routed_repair

puts "route: [router_violations $reports_dir/10_route.drc.rpt] router violations, [check_wiring] wiring faults"

save_stage 10_route
extract_parasitics {*}$extraction_options
write_spef $results_dir/10_route.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/10_route.spef
}
report_stage 10_route
report_pipeline 10_route
