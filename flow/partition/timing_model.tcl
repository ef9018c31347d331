# Timing model of the routed partition at the one corner loaded, on extracted wires
source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
read_db $results_dir/final.odb
apply_layout_settings

# The wires are extracted before the constraints are read, so that the port budgets count
# from the clock arrivals on the real wires.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints

set corner [lindex $corners 0]
set process [dict get $corner_processes $corner]
write_timing_model -corner $corner -library_name $::env(DESIGN)_[string tolower $process] \
  -cell_name $::env(DESIGN) $::env(VIEW)
