# Abstract of the routed partition for the top: the port pins on the west edge, the supply
# straps on M6, and every layer that the partition uses blocked over the die
source $::env(FLOW_DIR)/common/setup.tcl
read_db $results_dir/final.odb

write_abstract_lef -bloat_occupied_layers $::env(VIEW)
