# Global placement
source $::env(FLOW_DIR)/common/setup.tcl
open_stage 4_scan

# Registers of the units that the outline's settings name for the port strip are spread over
# the strip in name order and held there while everything else is placed, then set free for
# repair and detailed placement. In the square outline the placer had put the dispatch FIFO
# and the dispatch_index port registers beside the lanes, 100 um from their pins.
set block [ord::get_db_block]
set anchored {}
if {[llength $partition_strip_units]} {
  set core [$block getCoreArea]
  set x_high [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      set x_high [expr {min($x_high, [[$inst getBBox] xMin])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set x_low [$core xMin]
  set x_high [expr {$x_high - round($sram_halo * $dbu)}]
  set y_low [$core yMin]
  set y_high [$core yMax]

  foreach inst [$block getInsts] {
    foreach prefix $partition_strip_units {
      if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        lappend anchored $inst
        break
      }
    }
  }
  set count [llength $anchored]
  if {!$count} {
    error "global_place: no registers under $partition_strip_units"
  }
  set columns [expr {max(1, round(sqrt($count * double($x_high - $x_low) / ($y_high - $y_low))))}]
  set rows [expr {max(1, ($count + $columns - 1) / $columns)}]
  set i 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $anchored] {
    set x [expr {$x_low + ($i % $columns + 0.5) * ($x_high - $x_low) / $columns}]
    set y [expr {$y_low + ($i / $columns + 0.5) * ($y_high - $y_low) / $rows}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    incr i
  }
  puts [format "global_place: %d registers of %s held in the port strip, %.2f um wide" $count \
    $partition_strip_units [expr {($x_high - $x_low) / double($dbu)}]]
}

# Timing-driven, against the latency of the tree still to be built, and with cells swelled
# where the global routes crowd. The target density sits a little above the utilization of
# the free rows, which keeps the channel's cells near the SRAM pins they serve.
global_placement -timing_driven -virtual_cts -routability_driven -density 0.60

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

save_stage 5_global_place
