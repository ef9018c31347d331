# Timing model of the routed top at the one corner loaded, on extracted wires, with the
# partitions as their own models of that corner
source $::env(FLOW_DIR)/common/setup.tcl
set corner [lindex $corners 0]
read_liberty -corner $corner $::env(PARTITION_LIB)
set ::clock_tree_built 1
read_db $results_dir/final.odb
apply_layout_settings

# The wires are extracted before the constraints are read, so that the port budgets count
# from the clock arrivals on the real wires. The timer sees an extraction only through a
# SPEF, which is dropped once read.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file [file rootname $::env(VIEW)].spef
write_spef $spef_file
read_spef -corner $corner $spef_file
file delete $spef_file
report_parasitic_annotation

# The functional mode's case analysis on scan_en reaches the partitions' scan_en pins, as
# it should, and the timer warns of that for every partition model (STA-3793).
suppress_message STA 3793
without_warnings $::env(FLOW_SDC) {
  read_sdc $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]

set process [dict get $corner_processes $corner]
write_timing_model -corner $corner -library_name ess_top_[string tolower $process] -cell_name ess_top \
  $::env(VIEW)
