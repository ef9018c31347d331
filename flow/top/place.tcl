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

# Each input's buffer goes to its pin, so that the port sees one cell's input and no wire. A
# timing model gives a pin one lumped capacitance, and the scan_in pins at the die's edge had
# up to 107 um of wire in front of their first cell, on which the constraints' driver is
# 5 to 7 ps faster in the layout than into the model's pin. The placer legalizes them below.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "place: $moved input buffers moved to their pins"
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
