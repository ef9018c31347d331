# Metal-only trial: a spare buffer of the most crowded island wired into a net of the
# routed level, then an incremental route of the changed nets
source $::env(ECO_SETUP)
set started [clock seconds]
set ::clock_tree_built 1

read_db $::env(ECO_START)/final.odb
apply_layout_settings
read_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START)/final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports_dir/trial.summary.txt w]
proc note {text} {
  puts "trial: $text"
  puts $::summary $text
  flush $::summary
}

# Islands
set islands {}
set channel [open $::env(ECO_SPARES)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "island"} {
    dict set islands [lindex $line 1] [lmap value [lrange $line 2 5] {expr {round($value * $dbu)}}]
  }
}
close $channel

proc is_design_cell {inst} {
  set master [$inst getMaster]
  expr {![string match spare_* [$inst getName]] && ![$master isBlock] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

# Crowding: the design's own cells (no spares, taps, fill or macros) placed within 10 um
# of the island box, clipped to the core
set reach [expr {10 * $dbu}]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[is_design_cell $inst]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set crowded ""
set most -1
foreach {island box} $islands {
  lassign $box x0 y0 x1 y1
  set window [list [expr {max($x0 - $reach, [lindex $core_box 0])}] [expr {max($y0 - $reach, [lindex $core_box 1])}] \
                   [expr {min($x1 + $reach, [lindex $core_box 2])}] [expr {min($y1 + $reach, [lindex $core_box 3])}]]
  set area 0.0
  foreach cell $cell_boxes {
    set area [expr {$area + [overlap $cell $window]}]
  }
  set area [expr {$area / $dbu / $dbu}]
  set window_area [expr {[overlap $window $window] / $dbu / $dbu}]
  note [format "island %s: %.2f um2 of design cells in %.1f um2 around it (%.1f%%)" $island $area $window_area \
    [expr {100 * $area / $window_area}]]
  if {$area > $most} {
    set most $area
    set crowded $island
  }
}
note [format "most crowded island %s, %.2f um2" $crowded $most]

# The island's smallest buffer, with its input on a tie net and its output open
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_${crowded}_* [$inst getName]] && [string match BUFx* [[$inst getMaster] getName]] &&
      ($spare eq "" || [[$inst getMaster] getWidth] < [[$spare getMaster] getWidth])} {
    set spare $inst
  }
}
if {$spare eq ""} {
  error "trial: island $crowded holds no spare buffer"
}
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm Y]
set tie [$spare_input getNet]
if {$tie eq "NULL" || ![string match spare_${crowded}_tie* [$tie getName]] || [$spare_output getNet] ne "NULL"} {
  error "trial: [$spare getName] is not an unused spare"
}
lassign [$spare getLocation] spare_x spare_y
note "spare [$spare getName] ([[$spare getMaster] getName]) at [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}], input on [$tie getName]"

proc distance {iterm x y} {
  set box [[$iterm getInst] getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Candidate nets: one driver and at most four loads, all design cells within 15 um of the
# spare, no port, clock or don't-touch net. Setup slack is the worst through the driver,
# hold the worst at the loads, both over every corner on the level's final parasitics.
set setup_floor 300.0
set hold_floor 50.0
set near [expr {15 * $dbu}]
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads {}
  set fit 1
  foreach iterm [$net getITerms] {
    if {![is_design_cell [$iterm getInst]] || [distance $iterm $spare_x $spare_y] > $near} {
      set fit 0
      break
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {!$fit || [llength $drivers] != 1 || ![llength $loads] || [llength $loads] > 4 ||
      [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    continue
  }
  set driver_pin [get_pins [[[lindex $drivers 0] getInst] getName]/[[[lindex $drivers 0] getMTerm] getName]]
  if {[get_property $driver_pin is_clock]} {
    continue
  }
  set setup [get_property $driver_pin slack_max]
  set hold 1e30
  foreach load $loads {
    set hold [expr {min($hold, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slack_min])}]
  }
  if {$setup < $setup_floor || $setup > 1e6 || $hold < $hold_floor || $hold > 1e6} {
    continue
  }
  set detour 0
  foreach iterm [concat $drivers $loads] {
    incr detour [distance $iterm $spare_x $spare_y]
  }
  lappend candidates [list $net $setup $hold [expr {double($detour) / $dbu}] [llength $loads]]
}
if {![llength $candidates]} {
  error "trial: no net near [$spare getName] with $setup_floor ps of setup and $hold_floor ps of hold slack"
}
set candidates [lsort -real -index 3 $candidates]
note "[llength $candidates] nets within 15 um of the spare keep at least $setup_floor ps of setup and $hold_floor ps of hold slack; the shortest detours:"
foreach candidate [lrange $candidates 0 4] {
  lassign $candidate net setup hold detour fanout
  note [format "  %s: setup %+.1f ps, hold %+.1f ps, %d loads, %.2f um from driver and loads to the spare" \
    [$net getName] $setup $hold $fanout $detour]
}
lassign [lindex $candidates 0] net setup hold detour fanout
note [format "chosen %s: the shortest detour among them, with %+.1f ps of setup slack against the spare's delay and wire and %+.1f ps of hold slack, which the added delay only raises" \
  [$net getName] $setup $hold]

# Cells before the edit, to show that none moved, came or went
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# The edit: the spare's input leaves its tie for the net, and every load moves to the
# spare's output. Spare and tie net are don't-touch, which also blocks a script's edits, so
# the mark is lifted for the edit and set again after it.
global_route -start_incremental
$spare setDoNotTouch 0
$tie setDoNotTouch 0
set loads {}
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
set output_net [odb::dbNet_create $block eco_trial_net]
$spare_input disconnect
$spare_input connect $net
$spare_output connect $output_net
foreach load $loads {
  $load disconnect
  $load connect $output_net
}
$spare setDoNotTouch 1
$tie setDoNotTouch 1
note "loads moved to [$spare getName]/Y on eco_trial_net: [join [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] {, }]"

set rerouted [list $net $output_net $tie]
foreach changed $rerouted {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
}
global_route -end_incremental

# The router can stop on a pin that has no access point (DRT-1231), on a net that the edit
# did not touch. The wires of every net named in the message are taken out as well and the
# route is run again.
proc nets_in {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $text] {
    set word [string trimright $word .]
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $reports_dir/trial.route.drc.rpt -verbose 1} message]} {
    break
  }
  set stuck [nets_in $message]
  if {$round == 3 || ![string match *DRT-1231* $message] || ![llength $stuck]} {
    error $message
  }
  note "route round $round stopped on DRT-1231; wires taken out of [join [lmap stuck_net $stuck {$stuck_net getName}] {, }]"
  foreach stuck_net $stuck {
    if {[$stuck_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$stuck_net getWire]
    }
    lappend rerouted $stuck_net
  }
}
note "nets whose wires were taken out: [join [lmap changed $rerouted {$changed getName}] {, }]"

set places_after [cell_places]
set changed_cells {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed_cells $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells]} {
  error "trial: [llength $changed_cells] cells moved, added or removed, first: [lindex $changed_cells 0]"
}
note "cells: [dict size $places_after], none moved, added or removed"

# The router's own rule check, and a trace of the wires where the router in use has one
set violations [router_violations $reports_dir/trial.drc.rpt]
set wiring_faults "not traced"
flow_hook wiring_check
note "router violations $violations, wiring faults $wiring_faults"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/final.spef
}

# Timing through the spare and over the level, on the new wires
set through [get_pins [$spare getName]/Y]
note [format "through the spare: setup %+.1f ps, hold %+.1f ps (before: %+.1f and %+.1f at the net's pins)" \
  [get_property $through slack_max] [get_property $through slack_min] $setup $hold]
foreach corner $corners {
  note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -through $through -digits 1 > $reports_dir/trial.setup.txt
report_checks -path_delay min -through $through -digits 1 > $reports_dir/trial.hold.txt
note "stage time [expr {[clock seconds] - $started}] s"
close $summary
