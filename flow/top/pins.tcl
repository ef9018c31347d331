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

# The top's own chains (bits 32 to 35) keep to the spine's span of their edge. The RTL ties
# their outputs low until the chains are stitched after placement, so the pin placer has
# nothing to place them by: without an abstract to follow, the first square top had them in
# the die's corners, 175 um from their chains.
set spine_left 0
set spine_right [expr {[$die xMax] / double($dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    set spine_left [expr {max($spine_left, [$box xMax] / double($dbu))}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin] / double($dbu))}]
  }
}
set spine_span [format "%.3f-%.3f" $spine_left $spine_right]
set own_scan {32 33 34 35}
set north_own [lmap bit $north_scan {if {$bit ni $own_scan} continue; set bit}]
set south_own [lmap bit $south_scan {if {$bit ni $own_scan} continue; set bit}]
set north_scan [lmap bit $north_scan {if {$bit in $own_scan} continue; set bit}]
set south_scan [lmap bit $south_scan {if {$bit in $own_scan} continue; set bit}]

set north_ports [concat [lmap port [get_ports {payload_* h* rst_*}] {get_name $port}] [scan_bits $north_scan]]
set south_ports [concat [lmap port [get_ports {fec_* scan_en test_mode}] {get_name $port}] [scan_bits $south_scan]]
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names [scan_bits $north_own] -region top:$spine_span
set_io_pin_constraint -pin_names [scan_bits $south_own] -region bottom:$spine_span
foreach bus {payload_data fec_data haddr htrans hsize hburst hprot hwdata hrdata} {
  set_io_pin_constraint -group -order -pin_names [lmap port [get_ports $bus\[*\]] {get_name $port}]
}

place_top_pins

save_stage 3_pins
