# Port pins: payload, AHB, clocks and resets on the north edge, FEC and test on the south,
# each bus in one piece. The clocks enter at the spine's centre line, where their trees
# start. Scan bits go to the edge nearer their chain: those of the partitions in rows 0 and
# 1 (bits 15:0), the top's north core chain (32) and its fabric chain (35) to the north, so
# that their functional-mode budget of 555 ps does not cross the die. Placement moves the
# pins again once the cells have places.
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 2_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set north [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name clk_core -layer M7 -location [list [expr {$centre - 1.0}] $north] -force_to_die_boundary
place_pin -pin_name clk_fabric -layer M7 -location [list [expr {$centre + 1.0}] $north] -force_to_die_boundary

proc scan_bits {bits} {
  set names {}
  foreach bit $bits {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}
set north_scan {}
set south_scan {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit < 16 || $bit == 32 || $bit == 35} {
    lappend north_scan $bit
  } else {
    lappend south_scan $bit
  }
}

set north_ports [concat [lmap port [get_ports {payload_* h* rst_*}] {get_name $port}] [scan_bits $north_scan]]
set south_ports [concat [lmap port [get_ports {fec_* scan_en test_mode}] {get_name $port}] [scan_bits $south_scan]]
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
foreach bus {payload_data fec_data haddr htrans hsize hburst hprot hwdata hrdata} {
  set_io_pin_constraint -group -order -pin_names [lmap port [get_ports $bus\[*\]] {get_name $port}]
}

place_top_pins

save_stage 3_pins
