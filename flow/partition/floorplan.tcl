# Partition floorplan: outline, rows, tracks and the SRAM columns
source $::env(FLOW_DIR)/common/setup.tcl

read_physical_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-6)) * $step}
}

# Area to be placed: cells with their scan twins (the flops are swapped after the
# floorplan), taps (about six to a row: the ends of its pieces beside the SRAMs and one
# every 25 um) and the SRAMs
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regexp {^([A-Za-z0-9]+)_ASAP7} [$master getName] -> base
  if {[dict exists $scan_twins $base]} {
    set twin [[ord::get_db] findMaster [string map [list $base [dict get $scan_twins $base]] [$master getName]]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline. The height holds the banks: in the tall outline two columns of four banks of
# 21.6 um with three gaps between them, which carry the port nets across the west column
# below M6; in the square one a row of four banks along the north and one along the south
# edge with the band between them. The width follows from 53% utilization, unless the
# outline's settings freeze it.
set utilization 0.53
set sram_master [[ord::get_db] findMaster fakeram7_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
if {$partition_arrangement eq "columns"} {
  set core_height [snap [expr {4 * $sram_height + 3 * $partition_bank_gap}] $row_height]
} else {
  set core_height [snap $partition_core_height $row_height]
}
set rows [expr {round($core_height / $row_height)}]
set tap_area [expr {$rows * $partition_taps_per_row * 0.108 * $row_height}]
set placed_area [expr {$cell_area + $tap_area + $macro_area}]
if {$partition_core_width ne ""} {
  set core_width [snap $partition_core_width $site_width]
} else {
  set core_width [snap [expr {$placed_area / $utilization / $core_height}] $site_width]
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, SRAMs %.1f um2; core %.2f x %.2f um (%.1f%%)" \
  $cell_area $tap_area $macro_area $core_width $core_height \
  [expr {100 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_layout_settings

# The bank number is the index that follows "bank" in the instance name.
proc bank_of {inst} {
  if {![regexp {bank\D*?(\d+)} [$inst getName] -> bank]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  return $bank
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend srams $inst
  }
}
set banks [lsort -integer [lmap inst $srams {bank_of $inst}]]
if {$banks ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected banks 0 to 7, found $banks"
}

# The SRAM pins sit at whole M4 pitches from the macro's origin, so the macro goes onto
# that pitch, or the router finds no way into its pins (DRT-0073). A macro flipped upside
# down has its pins half a pitch off, so its origin goes half a pitch off the grid. It moves
# down onto the grid, or up where that would leave the core.
set m4_pitch 0.048
proc bank_y {y orient} {
  global m4_pitch margin
  set offset [expr {$orient in {MX R180} ? $m4_pitch / 2 : 0.0}]
  set low [expr {[snap_down [expr {$y - $offset}] $m4_pitch] + $offset}]
  if {$low >= $margin - 1e-6} {
    return $low
  }
  expr {[snap [expr {$y - $offset}] $m4_pitch] + $offset}
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set placements {}
if {$partition_arrangement eq "columns"} {
  # SRAM columns. A context reads banks 0 to 7 in turn, so the banks stand in that order
  # round the channel: down the west column and up the east one, with bank 7 across from
  # bank 0. The west column is mirrored so that the pins of both columns (left edge, M4)
  # face the channel. The west strip holds the port registers and the dispatch FIFO. The
  # outer banks sit flush with the core's top and bottom, and the east column with its
  # east edge, which leaves no short rows there.
  set west_x [expr {$core_left + [snap [expr {$partition_port_strip + $sram_halo}] $site_width]}]
  set east_x [expr {$core_left + [snap_down [expr {$core_width - $sram_width}] $site_width]}]
  set sram_pitch [expr {$sram_height + $partition_bank_gap}]
  foreach inst $srams {
    set bank [bank_of $inst]
    if {$bank < 4} {
      set slot $bank
      set x $west_x
      set orient MY
    } else {
      set slot [expr {7 - $bank}]
      set x $east_x
      set orient R0
    }
    set y [bank_y [expr {$core_top - $sram_height - $slot * $sram_pitch}] $orient]
    lappend placements $inst $x $y $orient
  }
} else {
  # SRAM rows. Banks 0 to 3 stand west to east along the north edge and banks 7 to 4 along
  # the south edge, so that a context's reads go round the band and bank 7 is below bank 0.
  # The banks of a row face each other in pairs across a pin gap (pins on the left edge,
  # M4, turned east by mirroring) and stand back to back between the pairs. The read data
  # pins are the lowest 9 um of the edge, so the south row is flipped upside down to bring
  # them, like the north row's, to the band. West of the rows the strip holds the port
  # registers and the dispatch FIFO.
  set slot_x [list [expr {$core_left + [snap [expr {$partition_port_strip + $sram_halo}] $site_width]}]]
  lappend slot_x [snap [expr {[lindex $slot_x 0] + $sram_width + $partition_pin_gap}] $site_width]
  lappend slot_x [snap_down [expr {[lindex $slot_x 1] + $sram_width + 2 * $sram_halo}] $site_width]
  lappend slot_x [snap [expr {[lindex $slot_x 2] + $sram_width + $partition_pin_gap}] $site_width]
  foreach inst $srams {
    set bank [bank_of $inst]
    if {$bank < 4} {
      set slot $bank
      set orient [lindex {MY R0} [expr {$slot % 2}]]
      set y [bank_y [expr {$core_top - $sram_height}] $orient]
    } else {
      set slot [expr {7 - $bank}]
      set orient [lindex {R180 MX} [expr {$slot % 2}]]
      set y [bank_y $margin $orient]
    }
    lappend placements $inst [lindex $slot_x $slot] $y $orient
  }
}

foreach {inst x y orient} $placements {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %s at (%.3f, %.3f) %s" [bank_of $inst] [$inst getName] $x $y $orient]
}

# Rows stop a halo short of every SRAM.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Cells at half density in a strip of 2.16 um beside each SRAM's pins, which leaves the
# router room to reach 137 pins on 21.6 um of M4. The strip starts past the row-end taps.
set pin_strip [expr {round(2.16 * $dbu)}]
set strip_offset [expr {round(($sram_halo + 0.216) * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    set left [expr {[$box xMax] + $strip_offset}]
    set right [expr {$left + $pin_strip}]
  } else {
    set right [expr {[$box xMin] - $strip_offset}]
    set left [expr {$right - $pin_strip}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setMaxDensity 50
}

save_stage 1_floorplan
