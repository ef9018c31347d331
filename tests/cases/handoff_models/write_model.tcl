# Timing model of the small block, for the model comparison's tests
foreach file $::env(MODEL_LIBS) {
  read_liberty $file
}
read_verilog tests/cases/handoff_models/block.v
link_design block
read_sdc tests/cases/handoff_models/block.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name block_ss -cell_name block $::env(VIEW)
