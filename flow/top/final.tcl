# Fill, checks, and the final database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
set ::clock_tree_built 1
open_stage 10_route

# Every gap in the spine and strip rows gets a filler of its neighbours' flavour, so that
# wells, implants and rails run through. Decap cells stay out, since their M1 shapes,
# placed after routing, can break spacing to the wires.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
unblock_islands $::env(FLOW_DIR)/top/spares.txt $top_islands
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_constrained
check_supplies {VDD VSS}

set violations [router_violations $reports_dir/final.drc.rpt]
puts "final: $violations router violations"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $results_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
time_extracted $results_dir/final_flow.spef

report_stage final
report_clocks final
set summary [open $reports_dir/final.summary.txt a]
puts $summary "router violations $violations"
close $summary
