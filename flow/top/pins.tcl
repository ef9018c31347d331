# Port pins: payload, AHB, clocks and resets on the north edge, FEC and test on the south,
# each bus in one piece. The clocks enter at the spine's centre line, where their trees
# start. Placement moves the others again once the cells have places.
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 2_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name clk_core -layer M7 -location [list [expr {$centre - 1.0}] $north] -force_to_die_boundary
place_pin -pin_name clk_fabric -layer M7 -location [list [expr {$centre + 1.0}] $north] -force_to_die_boundary

set north_ports [get_ports {payload_* h* rst_*}]
set south_ports [get_ports {fec_* scan_* test_mode}]
set_io_pin_constraint -pin_names [lmap port $north_ports {get_name $port}] -region top:*
set_io_pin_constraint -pin_names [lmap port $south_ports {get_name $port}] -region bottom:*
foreach bus {payload_data fec_data haddr htrans hsize hburst hprot hwdata hrdata scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [lmap port [get_ports $bus\[*\]] {get_name $port}]
}

place_top_pins

save_stage 3_pins
