# Global route, and repair on its wires
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
set ::clock_tree_built 1
open_stage 8_cts

# A tree pin that its routed wire leaves over the slew limit gets a buffer halfway along that
# wire. The tree builder sees only a straight wire: at 1.2 GHz one of its branches came out
# of global routing with 145 um of wire for 106 um of distance and 70 ps at
# clkbuf_4_0__f_clk_core/A, and 62.6 ps after routing. Pins between the build aim (48 ps)
# and the limit stay as built, as in release 1.3 (50.2 ps at clkbuf_leaf_6_clk_core/A at
# this point, 44.9 ps at sign-off). The repairs below time the branch again.
proc repair_clock_slew {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repaired 0
  foreach clock {clk_core clk_fabric} {
    foreach name [clock_tree_pins $clock] {
      set iterm [$block findITerm $name]
      set slew [get_property [get_pins $name] slew_max]
      if {![$iterm isInputSignal] || $slew <= $limit} {
        continue
      }
      puts [format "repair_clock_slew: %s at %.1f ps" $name $slew]
      set driver [[$iterm getNet] getFirstOutput]
      lassign [$driver getAvgXY] - x1 y1
      lassign [$iterm getAvgXY] - x2 y2
      set middle [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
      insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx16f_ASAP7_75t_L -location $middle \
        -buffer_name clkslew -net_name clkslew
      incr repaired
    }
  }
  puts "repair_clock_slew: $repaired tree pins over $limit ps buffered"
}

global_route -congestion_iterations 30 -congestion_report_file $reports_dir/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Repairs move cells, so the routes of what they touch are redone at the end.
global_route -start_incremental
repair_clock_slew $clock_slew_limit
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/9_global_route.congestion.rpt
check_placement -verbose

save_stage 9_global_route
estimate_parasitics -global_routing
report_stage 9_global_route
report_clocks 9_global_route
