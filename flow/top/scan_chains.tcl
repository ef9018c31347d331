# The top's own scan chains, stitched by location: three clk_core chains on scan bits 34:32,
# each through a band of the spine from the north, and the clk_fabric chain on bit 35. The
# partitions' chains on bits 31:0 pass through as the netlist wires them. Synchronizer
# stages are no scan flops and stay out. Flops travel in groups: before the tree each flop
# is its own group, after it a group is the set of flops on one leaf of the tree, so that a
# shift path seldom leaves its leaf and meets the tree's skew.

set scan_core_bits {32 33 34}
set scan_fabric_bit 35
set scan_chain_limit 1500

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops of each clock, as a dictionary from the clock's name. Spare flops stay out
# until a fix threads one into its leaf's chain.
proc scan_flops {} {
  set block [ord::get_db_block]
  set domains {}
  foreach clock {clk_core clk_fabric} {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict lappend domains $clock $inst
      }
    }
  }
  return $domains
}

# Groups as {x y flops}, x and y the centre of the group, by the command prefix key
proc flop_groups {flops key} {
  set members {}
  foreach flop $flops {
    dict lappend members [{*}$key $flop] $flop
  }
  set groups {}
  dict for {name group} $members {
    set x 0
    set y 0
    foreach flop $group {
      lassign [centre $flop] fx fy
      incr x $fx
      incr y $fy
    }
    lappend groups [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
  }
  return $groups
}

# Order the groups of a band: north up the west half in rows of 2 um, each row run across
# in turn, then south down the east half, so the chain starts and ends at the band's south
# end.
proc serpentine {groups} {
  set row_pitch [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set middle [expr {[tcl::mathop::+ {*}[lmap group $groups {lindex $group 0}]] / max(1, [llength $groups])}]
  set order {}
  foreach side {west east} {
    set rows {}
    foreach group $groups {
      lassign $group x y
      if {($x < $middle) == ($side eq "west")} {
        dict lappend rows [expr {$y / $row_pitch}] $group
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
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# The flops of the groups in turn, each group walked from the flop nearest the last one
proc walk {groups} {
  set order {}
  set here {}
  foreach group $groups {
    set left [lindex $group 2]
    if {$here eq ""} {
      set here [centre [lindex $left 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [centre [lindex $left $i]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      lappend order $flop
      set here [centre $flop]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc buffer_pin {inst direction} {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq $direction} {
      return $pin
    }
  }
}

# The net that the chain's first scan input reads: the scan input port's net, behind any
# port buffers
proc chain_head {bit} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$bit\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set cell [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $cell]} break
    set net [[buffer_pin $cell OUTPUT] getNet]
  }
  return $net
}

# Pins on a net other than scan inputs, which stitching takes off
proc functional_pins {net} {
  set pins [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      incr pins
    }
  }
  return $pins
}

# The pin that reads the chain's last flop: the scan output's port buffers followed back to
# the first of them. Synthesis leaves one there, tied low. Repair may have put a buffer on
# the last flop's output that also feeds logic, so the pin in front of the first such buffer
# is kept as well: the chain may move to another last flop only there.
proc chain_tail {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$bit\]"] getNet]
  set pin {}
  set kept {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    if {$kept eq "" && $pin ne "" && [functional_pins $net] != 2} {
      set kept $pin
    }
    set pin [buffer_pin [$driver getInst] INPUT]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    error "scan: scan_out\[$bit\] has no port buffer"
  }
  if {$kept eq ""} {
    set kept $pin
  }
  return [list $pin $kept]
}

# Stitches the top's chains anew, grouped by the command prefix key, and writes them to the
# file, one flop a line after its chain's scan bit.
proc stitch_chains {key file} {
  global scan_core_bits scan_fabric_bit scan_chain_limit
  set domains [scan_flops]

  # Ends first, while the old chains still lead to them
  set ends {}
  foreach bit [concat $scan_core_bits $scan_fabric_bit] {
    dict set ends $bit [list [chain_head $bit] {*}[chain_tail $bit]]
  }
  dict for {clock flops} $domains {
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
  }

  # Core chains in bands of equal counts from the north, groups in the order of their
  # centres; a group on the edge of two bands is parted between them by height.
  set flops [dict get $domains clk_core]
  set total [llength $flops]
  if {$total > $scan_chain_limit * [llength $scan_core_bits]} {
    error "scan: $total core flops do not fit [llength $scan_core_bits] chains of $scan_chain_limit"
  }
  set ordered {}
  foreach group [lsort -integer -decreasing -index 1 [flop_groups $flops $key]] {
    set by_height [lmap flop [lindex $group 2] {list [lindex [centre $flop] 1] $flop}]
    foreach entry [lsort -integer -decreasing -index 0 $by_height] {
      lappend ordered [lindex $entry 1]
    }
  }
  set bands {}
  set first 0
  set remaining [llength $scan_core_bits]
  foreach bit $scan_core_bits {
    set length [expr {($total - $first) / $remaining}]
    lappend bands $bit [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    incr remaining -1
  }
  lappend bands $scan_fabric_bit [dict get $domains clk_fabric]

  set channel [open $file w]
  foreach {bit band} $bands {
    set order [walk [serpentine [flop_groups $band $key]]]
    lassign [dict get $ends $bit] previous tail kept
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      puts $channel "$bit [$flop getName]"
    }
    # Where the chain ends on another flop, the port's path leaves a buffer that also feeds
    # logic at its input: moving that input had changed the logic (the first square top lost
    # equivalence at its tree stage).
    if {[$tail getNet] ne $previous} {
      set tail $kept
    }
    set tie_net [$tail getNet]
    $tail connect $previous
    puts "scan: chain $bit has [llength $order] flops"

    # The tie cell that held the scan output low goes with its last load.
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  close $channel
}
