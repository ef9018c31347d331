# Timing model of the routed partition at the one corner loaded, on extracted wires
source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
read_db $results_dir/final.odb
apply_layout_settings

# The extracted wires of the final stage are read before the constraints, so that the port
# budgets count from the clock arrivals on the real wires.
read_spef $results_dir/final.spef
report_parasitic_annotation
read_constraints

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEW)]] \
  -cell_name $::env(DESIGN) $::env(VIEW)
