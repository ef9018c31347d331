# Top floorplan: outline from the partition's die, four rows of partition pairs about the spine,
# rows for the top's cells in the spine and the two pin strips, taps
source $::env(FLOW_DIR)/top/setup.tcl

read_physical_libraries
read_verilog $::env(NETLIST)
link_design ess_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Partitions by instance name (u_partition_3, or a generate index): partition p sits in row
# p/2 (row 0 north), west if p is even.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "floorplan: no partition number in [$inst getName]"
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: expected partitions 0 to 7, found [dict keys $partitions]"
}
set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Outline. The west partition's die starts at the west edge and the east one's at the far
# side of the spine; x positions are on the common grid of sites and M5 tracks (0.432 um).
# Rows stack from the south strip up with plain channels between them; y positions are on
# the common grid of M4 and M6 tracks (0.192 um), so that the partition pins, which sit
# on the partition's own tracks, land on the top's.
set spine_width $top_spine_width
set channel_width $top_channel_width
set strip_height $top_strip_height
set macro_x_grid 0.432
set macro_y_grid 0.192

set west_x 0.0
set east_x [snap [expr {$partition_width + $spine_width}] $macro_x_grid]
set die_width [snap [expr {$east_x + $partition_width}] $site_width]

set row_y {}
set y [snap $strip_height $macro_y_grid]
for {set row 3} {$row >= 0} {incr row -1} {
  dict set row_y $row $y
  set y [snap [expr {$y + $partition_height + $channel_width}] $macro_y_grid]
}
set north_edge [expr {[dict get $row_y 0] + $partition_height}]
set die_height [snap [expr {$north_edge + $strip_height}] $row_height]

# The rows stop two rows short of the north and south edges, so that the outer rails and
# their vias stay inside the die.
set core_margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_layout_settings

dict for {index inst} $partitions {
  set row [expr {$index / 2}]
  if {$index % 2 == 0} {
    set x $west_x
    set orient MY
  } else {
    set x $east_x
    set orient R0
  }
  set y [dict get $row_y $row]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: partition %d %s at (%.3f, %.3f) %s" $index [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# Spine and strips as built
set spine_left [expr {$west_x + $partition_width}]
set spine_right $east_x
set south_edge [dict get $row_y 3]
set channels {}
foreach row {0 1 2} {
  lappend channels [format %.3f [expr {[dict get $row_y $row] - [dict get $row_y [expr {$row + 1}]] - $partition_height}]]
}
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channels %s um, strips %.3f (north) and %.3f (south) um" \
  $die_width $die_height [expr {$spine_right - $spine_left}] $channels \
  [expr {$die_height - $north_edge}] $south_edge]

# Rows for the top's cells: the full width in the strips, the spine between the partitions.
# The channels hold no top logic, so they get no rows. The spine rows stop 2 um short of
# the partitions' port edges, which leaves the pins' own wiring room to turn into the spine.
set halo 0.54
set pin_edge_halo 2.0
set spine_low [expr {round(ceil(($spine_left + $pin_edge_halo) / $site_width - 1e-6))}]
set spine_high [expr {round(floor(($spine_right - $pin_edge_halo) / $site_width + 1e-6))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  if {$high <= $south_edge - $halo + 1e-6 || $low >= $north_edge + $halo - 1e-6} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$spine_low * round($site_width * $dbu)}] [$box yMin] \
    $orient HORIZONTAL [expr {$spine_high - $spine_low}] [expr {round($site_width * $dbu)}]
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 1_floorplan
