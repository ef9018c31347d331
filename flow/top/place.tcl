# Port buffers, electrical and setup repair, and detailed placement of the spine
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
open_stage 6_stitch

# The top's own scan ports found their chains only in the stitch, so the pins move again.
place_top_pins

estimate_parasitics -placement

# A buffer on every port that switches, then slew, capacitance and fan-out, which also
# builds the scan_en and reset trees. The placer's timing repair may have put a buffer on an
# input port already, which buffer_ports then keeps as the port's buffer; the later repairs
# would remove it again and leave logic on the port (payload_valid in the first build of
# release 1.3), so every buffer that an input port drives alone is kept from here on.
buffer_ports
keep_port_buffers
repair_design

# Setup at the slow corner, before the tree, so that the tree starts from met paths
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_constrained
check_supplies {VDD VSS}

save_stage 7_place
report_stage 7_place

# Where each unit's registers ended up, north to south, as a check of the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(g_station\\\[\d\\\]\.u_station|u_[a-z_]+)\.} [$inst getName] -> unit]} {
    set box [$inst getBBox]
    dict lappend units $unit [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set rows {}
dict for {unit ys} $units {
  lappend rows [list [string map {\\ ""} $unit] [llength $ys] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set table [open $reports_dir/7_place.units.txt w]
puts $table [format "%-24s %9s %8s %8s %8s" unit registers "mean y" "low y" "high y"]
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $table [format "%-24s %9d %8.1f %8.1f %8.1f" {*}$row]
}
close $table
