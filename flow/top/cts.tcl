# Clock trees of both clocks and the timing repair behind them
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 7_place

set block [ord::get_db_block]

# LVT buffers, sharp enough edges at the clock pins for the slew limit of 60 ps, on the
# layers of the wire estimate
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The partitions' clock pins are sinks with the insertion delay of their timing model, so
# the tree drives them that much ahead of the spine's registers, and the partitions' port
# registers are clocked with the spine's. The payload, FEC and AHB port registers stay on
# the main tree: their budgets count from the mean arrival, which they sit at, and sign-off
# holds registers on port paths within a few per cent of the period of it, so an early
# branch for them would gain nothing and risk that check.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_slew 60
report_clock_skew -digits 1

# The port budgets follow the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

save_stage 8_cts
report_stage 8_cts

# Clock arrival at the slow corner: the partitions' clock pins against the spine registers'
# mean, and the registers of the payload, FEC and AHB ports against the mean of their clock
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
set table [open $reports_dir/8_cts.clock.txt w]
foreach clock {clk_core clk_fabric} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
      dict set clock_pins [get_full_name [$pin instance]] $pin
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $table [format "%s: %d registers, mean arrival %.1f ps, spread %.1f to %.1f ps" $clock \
    [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  dict set means $clock $mean
}
foreach pin [get_pins u_partition_*/clk_core] {
  puts $table [format "%s: %.1f ps, %.1f ps ahead of the clk_core mean" [get_full_name $pin] [arrival $pin] \
    [expr {[dict get $means clk_core] - [arrival $pin]}]]
}
foreach {interface clock ports} {payload clk_core payload_* FEC clk_core fec_* AHB clk_fabric h*} {
  set registers {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set name [get_full_name [$pin instance]]
      if {[dict exists $clock_pins $name]} {
        dict set registers $name [dict get $clock_pins $name]
      }
    }
  }
  set offsets [lmap pin [dict values $registers] {expr {[arrival $pin] - [dict get $means $clock]}}]
  puts $table [format "%s port registers: %d, %.1f to %.1f ps from the %s mean" $interface \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $clock]
}
close $table
