# Spare-cell islands along the spine, placed fixed after global placement and before the
# chains are stitched
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
open_stage 5_global_place

build_islands $::env(FLOW_DIR)/top/spares.txt $top_islands

save_stage 5_spares
