# The top's own scan chains, stitched by location: three clk_core chains on scan_in and
# scan_out[34:32], each through a band of the spine, and the clk_fabric chain on bit 35.
# The partitions' chains on bits 31:0 pass through as the netlist wires them. Synchronizer
# stages are no scan flops and stay out.
source $::env(FLOW_DIR)/top/setup.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [expr {round(2.0 * $dbu)}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a band: north up the west half in rows of 2 um, each row run across in turn, then
# south down the east half, so the chain starts and ends at the band's south end.
proc serpentine {flops} {
  global row_pitch
  set middle [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [centre $flop] 0}]] / max(1, [llength $flops])}]
  set order {}
  foreach side {west east} {
    set rows {}
    foreach flop $flops {
      lassign [centre $flop] x y
      if {($x < $middle) == ($side eq "west")} {
        dict lappend rows [expr {$y / $row_pitch}] [list $x $flop]
      }
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "east"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap entry $row {lindex $entry 1}]
      set eastward [expr {!$eastward}]
    }
  }
  return $order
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

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {bit flops} {
  global block
  set previous [port_net "scan_in\[$bit\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # The port buffer that synthesis tied low now takes the chain's end.
  set driver [[port_net "scan_out\[$bit\]"] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "stitch: scan_out\[$bit\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tie_net [$input getNet]
  $input connect $previous
  set pins [$tie_net getITerms]
  if {[llength $pins] == 1 && [string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "stitch: chain $bit has [llength $flops] flops"
}

# Scan flops of each clock
set domains {}
foreach clock {clk_core clk_fabric} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains $clock $inst
    }
  }
}

# Core chains by band, from the north
set flops [lmap entry [lsort -integer -decreasing -index 0 [lmap flop [dict get $domains clk_core] {
  list [lindex [centre $flop] 1] $flop
}]] {lindex $entry 1}]
set total [llength $flops]
set chains 3
if {$total > 1500 * $chains} {
  error "stitch: $total core flops do not fit $chains chains of 1,500"
}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($total - $first) / ($chains - $chain)}]
  stitch [expr {32 + $chain}] [serpentine [lrange $flops $first [expr {$first + $length - 1}]]]
  incr first $length
}

stitch 35 [serpentine [dict get $domains clk_fabric]]

save_stage 6_stitch
