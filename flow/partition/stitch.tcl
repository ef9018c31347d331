# Scan chains stitched by location after global placement
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/partition/scan_chains.tcl
open_stage 5_spares

stitch_chains {apply {{flop} {$flop getName}}} $results_dir/6_stitch.chains.txt

save_stage 6_stitch
