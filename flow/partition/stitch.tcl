# Scan chains stitched by location: four chains of equal length, each a loop that leaves
# the west edge at its scan input, runs east through the top half of its band of rows and
# comes back west through the bottom half to its scan output.
source $::env(FLOW_DIR)/common/setup.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set column_width [expr {round(2.0 * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one half band: columns of 2 um taken in the given direction, each run up or down
# in turn, so that consecutive flops stay close.
proc serpentine {flops direction} {
  global column_width
  set columns {}
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $flop]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}[lmap entry $column {lindex $entry 1}]
    set upward [expr {!$upward}]
  }
  return $order
}

# Scan flops by height, from the top
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [center $inst] 1] $inst]
  }
}
set flops [lmap entry [lsort -real -decreasing -index 0 $flops] {lindex $entry 1}]
set total [llength $flops]
if {$total > 1500 * $chain_count} {
  error "stitch: $total flops do not fit $chain_count chains of 1,500"
}

proc output_net {flop} {
  global block
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Chains from the top band down; chain c uses scan_in[c] and scan_out[c].
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total - $first) / ($chain_count - $chain)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  set half [expr {$length / 2}]
  set order [concat \
    [serpentine [lrange $band 0 [expr {$half - 1}]] east] \
    [serpentine [lrange $band $half end] west]]
  incr first $length

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The scan output's port buffer, which synthesis tied low, now takes the chain's end.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[[$driver getInst] findITerm A] getNet]
  [[$driver getInst] findITerm A] connect $previous
  puts "stitch: chain $chain has $length flops"

  # The tie cell goes with its last load.
  set pins [$tie_net getITerms]
  set tie [[lindex $pins 0] getInst]
  if {[llength $pins] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

save_stage 6_stitch
