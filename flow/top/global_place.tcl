# Global placement of the spine along the data flow: indices enter at the north end and are
# dispatched from the centre, results come back through a station beside each row and leave
# at the south end. Each unit's registers are held in a box on that line, found from the
# partitions' positions, while the timing-driven placer puts the logic round them.
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 4_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A first placement by wire length places the pins near their cells.
global_placement -skip_io -density 0.60
place_top_pins

# Spine and rows by query: the spine lies between the two partition columns, row r between
# the bottom and top of partitions 2r and 2r+1.
set spine_left 0
set spine_right [[$block getDieArea] xMax]
set row_low {}
set row_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  set box [$inst getBBox]
  if {$index % 2 == 0} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  dict set row_low [expr {$index / 2}] [$box yMin]
  dict set row_high [expr {$index / 2}] [$box yMax]
}
set die_top [[$block getDieArea] yMax]
set north_edge [dict get $row_high 0]
set south_edge [dict get $row_low 3]
set centre [expr {([dict get $row_low 1] + [dict get $row_high 2]) / 2}]
set step [expr {($north_edge - $south_edge) / 8}]

# Where the units go, as boxes in database units {x_low y_low x_high y_high}, in steps of an
# eighth of the partition stack. The collector's FIFOs take about 75 um of spine south of
# the centre, so the dispatcher sits just north of them and the stations of the two middle
# rows keep to their rows' outer halves. The collector's depth and the stations' boxes, in
# steps from their row's middle, come from the outline's settings, since the FIFOs take the
# same length of a shorter stack. The core reset synchronizer feeds the pin gates of
# payload_ready at the north end and of fec_valid at the south end, so it sits midway.
set units [list \
  u_payload_buffer  [list $spine_left $north_edge $spine_right $die_top] \
  u_gearbox         [list $spine_left [expr {$centre + 2 * $step}] $spine_right $north_edge] \
  u_ahb_slave       [list $spine_left [expr {$centre + 3 * $step}] $spine_right $north_edge] \
  u_dispatcher      [list $spine_left [expr {$centre + $step / 4}] $spine_right [expr {$centre + $step}]] \
  u_core_reset_sync [list $spine_left $centre $spine_right [expr {$centre + $step / 4}]] \
  u_collector       [list $spine_left [expr {$centre - $top_collector_steps * $step}] $spine_right [expr {$centre + $step / 4}]] \
  u_fec_buffer      [list $spine_left 0 $spine_right $south_edge] \
]
foreach row {0 1 2 3} {
  set low [dict get $row_low $row]
  set high [dict get $row_high $row]
  set middle [expr {($low + $high) / 2}]
  set box [dict get $top_station_boxes $row]
  lappend units "g_station\\\[$row\\\].u_station" [list $spine_left \
    [expr {$middle + [lindex $box 0] * $step}] $spine_right [expr {$middle + [lindex $box 1] * $step}]]
}

# Only registers carry their unit's name, so they are the hints: each unit's registers are
# spread over its box in name order and held there while everything else is placed, then
# set free for repair and detailed placement.
set anchors {}
proc anchor_unit {prefix box} {
  global block dbu anchors
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && [$inst getPlacementStatus] ne "FIRM"} {
      lappend members $inst
    }
  }
  lassign $box x_low y_low x_high y_high
  set count [llength $members]
  if {!$count} {
    error "global_place: no registers under $prefix"
  }
  set columns [expr {max(1, round(sqrt($count * double($x_high - $x_low) / ($y_high - $y_low))))}]
  set rows [expr {max(1, ($count + $columns - 1) / $columns)}]
  set i 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set x [expr {$x_low + ($i % $columns + 0.5) * ($x_high - $x_low) / $columns}]
    set y [expr {$y_low + ($i / $columns + 0.5) * ($y_high - $y_low) / $rows}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    lappend anchors $inst
    incr i
  }
  puts [format "global_place: %s, %d registers about (%.1f, %.1f) um" [string map {\\ ""} $prefix] $count \
    [expr {($x_low + $x_high) / 2.0 / $dbu}] [expr {($y_low + $y_high) / 2.0 / $dbu}]]
}

# Each partition's collector FIFO stands at the height of its row, row 0 north, and on the
# side of its partition, so that results come in from their station's side and cross no
# other FIFO. In name order from the south, the FIFOs of row 0 had stood at the south end
# of the collector, and every result crossed it.
lassign [dict get $units u_collector] x_low y_low x_high y_high
set x_middle [expr {($x_low + $x_high) / 2}]
set slot [expr {($y_high - $y_low) / 4.0}]
for {set partition 0} {$partition < 8} {incr partition} {
  set row [expr {$partition / 2}]
  set top [expr {round($y_high - $row * $slot)}]
  set bottom [expr {round($y_high - ($row + 1) * $slot)}]
  if {$partition % 2 == 0} {
    set box [list $x_low $bottom $x_middle $top]
  } else {
    set box [list $x_middle $bottom $x_high $top]
  }
  anchor_unit "u_collector.g_fifo\\\[$partition\\\].u_fifo" $box
}

dict for {prefix box} $units {
  anchor_unit $prefix $box
}

# Timing-driven, against the latency of the tree still to be built. The spine rows are about
# a quarter full, and a target density of 0.45 spreads the collector's FIFOs over enough
# rows for their wiring.
global_placement -timing_driven -routability_driven -density 0.45

foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

save_stage 5_global_place
