# Port pins, all on the west edge that faces the spine
source $::env(FLOW_DIR)/common/setup.tcl
open_stage 2_grid

# A chip built around an earlier abstract keeps its pins: with PARTITION_PIN_REFERENCE every
# pin goes where that abstract has it
if {[info exists ::env(PARTITION_PIN_REFERENCE)] && $::env(PARTITION_PIN_REFERENCE) ne ""} {
  place_reference_pins $::env(PARTITION_PIN_REFERENCE)
  save_stage 3_pins
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# Clock in the middle of the edge, on M6, the lower-resistance layer of the two
place_pin -pin_name clk_core -layer M6 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# The rest on M4 and M6 by wire length, each bus in one piece. The corners stay free
# for the spine's channel wiring.
set groups {}
foreach bus {dispatch_index result_data table_address table_write_data table_read_data scan_in scan_out} {
  lappend groups [lmap port [get_ports $bus\[*\]] {get_name $port}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} \
  -exclude top:* -exclude bottom:* -exclude right:* \
  -corner_avoidance 2.0 -min_distance 0.42 \
  {*}[concat {*}[lmap group $groups {list -group_pins $group}]]

save_stage 3_pins
