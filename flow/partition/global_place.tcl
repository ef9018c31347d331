# Global placement
source $::env(FLOW_DIR)/common/setup.tcl
open_stage 4_scan

# Timing-driven, against the latency of the tree still to be built, and with cells swelled
# where the global routes crowd. The target density sits a little above the utilization of
# the free rows, which keeps the channel's cells near the SRAM pins they serve.
global_placement -timing_driven -virtual_cts -routability_driven -density 0.60

save_stage 5_global_place
