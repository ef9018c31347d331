# Abstract of the routed top for the chip: the signal pins on the north and south edges, the
# supply stripes on M9, and every layer that the top uses blocked over the die
source $::env(FLOW_DIR)/common/setup.tcl
read_db $results_dir/final.odb

write_abstract_lef -bloat_occupied_layers $::env(VIEW)
