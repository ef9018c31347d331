# Top power grid: rails on M1 and M2 along the top's rows, M9 stripes over the whole die, M8
# stripes over the partitions, and via stacks from M9 through M7 onto the partitions' M6
# supply pins. Every M9 stripe is a supply pin along its full length.
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9. M2, M6 and M8 all run east-west, so the rails reach M9 by stacks at each
# crossing.
#
# Sign-off draws each partition's current from the middle of every one of its M6 straps,
# so the M9 pairs stand astride the partitions' middles, 0.22 um off on either column,
# whose middles lie 51.84 pitches apart. Stripes of 0.416 um keep the stacks' M7 pads
# within the kit's widths and allow a gap of 0.06 um; cuts 0.098 um apart keep V6 and V8
# spaced. With 1.6 um stripes every 10.8 um, 3.3 to 3.7 um off the middles, the drop
# there was 2.4% (VDD) and 2.6% (VSS), and the 1.6 um M7 pads broke M7.W.2.
set m9_width 0.416
set m9_spacing 0.06
set m9_pitch 2.7
set cut_pitch 0.098
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    dict set middles [expr {[$box xMin] == 0 ? "west" : "east"}] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set shift [expr {fmod([dict get $middles east] - [dict get $middles west], $m9_pitch)}]
if {$shift > $m9_pitch / 2} {
  set shift [expr {$shift - $m9_pitch}]
}
set pair_middle [expr {[dict get $middles west] + $shift / 2}]
set m9_offset [expr {fmod($pair_middle - ($m9_width + $m9_spacing) / 2, $m9_pitch)}]
puts [format "grid: M9 pairs every %.2f um from %.3f um, %.3f um off the partitions' middles" \
  $m9_pitch $m9_offset [expr {abs($shift) / 2}]]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch $cut_pitch

# Partition supply straps from the abstract, in the partition's own coordinates
set master [[ord::get_db] findMaster $partition_master]
set straps {}
foreach net {VDD VSS} {
  set lows {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend lows [expr {[$box yMin] / double($dbu)}]
        set strap_width [expr {[$box getDY] / double($dbu)}]
      }
    }
  }
  dict set straps $net [lsort -real $lows]
}
set vdd_straps [dict get $straps VDD]
set strap_pitch [expr {[lindex $vdd_straps 1] - [lindex $vdd_straps 0]}]
set pair_top [expr {[lindex [dict get $straps VSS] 0] + $strap_width}]
set gap [expr {[lindex $vdd_straps 1] - $pair_top}]

# M8 over each partition sits in the gaps between its M6 pairs, so that no M8 stripe hides
# an M6 strap of the other net from the M9 stacks. One M8 pair in every other gap, as wide
# as the outline's gaps allow.
set m8_width $top_m8_width
set m8_spacing $top_m8_spacing
set m8_offset [expr {$pair_top + ($gap - 2 * $m8_width - $m8_spacing) / 2}]
puts [format "grid: partition M6 pairs every %.3f um, gap %.3f um; M8 pairs from %.3f um" $strap_pitch $gap $m8_offset]
set lows [lsort -real [concat {*}[dict values $straps]]]
set free 0
foreach low [lrange $lows 0 end-1] high [lrange $lows 1 end] {
  set free [expr {max($free, $high - $low - $strap_width)}]
}
if {$free < 2 * $m8_width + $m8_spacing + 0.4} {
  error "grid: the partition's M6 pairs leave [format %.3f $free] um, no room for an M8 pair"
}

define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partitions -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch [expr {2 * $strap_pitch}] -offset $m8_offset
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

pdngen

# The supply enters on M9 alone: the rail and M8 ends at the die edge are no pins, so each
# pin is made again from its M9 shapes.
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set stripes {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend stripes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      foreach stripe $stripes {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin {*}$stripe
        $pin setPlacementStatus $status
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_grid
