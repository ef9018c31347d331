# Fill, checks, and the final database, DEF, netlist and parasitics
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/partition/pipeline_paths.tcl
set ::clock_tree_built 1
open_stage 10_route

# Every gap in the rows gets a filler of its neighbours' flavour, so that wells, implants
# and rails run through. Decap cells stay out, since their M1 shapes, placed after routing,
# can break spacing to the wires.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
unblock_islands $::env(FLOW_DIR)/partition/spares.txt $partition_islands

# The half-density strips beside the SRAM pins come off too where the outline's settings
# say so. In the square outline both strips of a pin gap cut its short rows into pieces,
# and the piece between them, with no tap of its own, was left unfilled (70 n-wells that
# reached no tap in sign-off's lvs). The tall outline's strips lie in rows that run on to
# the channel's taps, and stay as released.
if {$partition_fill_pin_strips} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] == 50} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "final: $removed pin-strip blockages removed before fill"
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_constrained
check_supplies {VDD VSS}

set violations [router_violations $reports_dir/final.drc.rpt]
set faults [check_wiring]
puts "final: $violations router violations, $faults wiring faults"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $results_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final_flow.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/final_flow.spef
}

report_stage final
report_pipeline final
set summary [open $reports_dir/final.summary.txt a]
puts $summary "router violations $violations, wiring faults $faults"
close $summary
