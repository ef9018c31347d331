# Scan chains by location. The flops are parted into four bands of rows with equal counts,
# and each band's chain is a loop that runs east through the top half of the band and back
# west through the bottom half, so that it starts and ends at the port edge. Flops travel
# in groups: a group is taken whole, in the order of its centre, and walked nearest
# neighbour first. Before the tree each flop is its own group; after it a group is the set
# of flops on one leaf of the tree, so that a shift path seldom leaves its leaf and meets
# the tree's skew.

set chain_count 4
set chain_limit 1500

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare flops stay out until a fix threads one into its leaf's chain.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Groups as {x y flops}, with x and y the centre of the group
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
      lassign [center $flop] fx fy
      incr x $fx
      incr y $fy
    }
    lappend groups [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
  }
  return $groups
}

# Columns of 2 um taken in the given direction, each run up or down in turn
proc serpentine {groups direction} {
  set width [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns {}
  foreach group $groups {
    dict lappend columns [expr {[lindex $group 0] / $width}] $group
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 1 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr {!$upward}]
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
      set here [center [lindex $left 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [center [lindex $left $i]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      lappend order $flop
      set here [center $flop]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# The net that the first scan input of chain c is to read: the scan input port's net,
# behind any port buffers
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set cell [[lindex $loads 0] getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return $net
    }
    set net [[output_pin $cell] getNet]
  }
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

# The input pin that is to read the last flop of chain c: the scan output's port buffers
# are followed back to the first of them. Repair may have put a buffer on the last flop's
# output that also feeds logic, so the pin in front of the first such buffer is kept as
# well: the chain may move to another last flop only there.
proc chain_tail {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set pin {}
  set kept {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {$kept eq "" && $pin ne "" && [functional_pins $net] != 2} {
      set kept $pin
    }
    set pin [input_pin [$driver getInst]]
    set net [$pin getNet]
  }
  if {$pin eq ""} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  if {$kept eq ""} {
    set kept $pin
  }
  return [list $pin $kept]
}

proc input_pin {cell} {
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
}

proc output_pin {cell} {
  foreach pin [$cell getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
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

# Stitches all scan flops anew, grouped by the command prefix key, and writes the chains
# to the file, one flop a line after its chain's name.
proc stitch_chains {key file} {
  global chain_count chain_limit
  set flops [scan_flops]
  set total [llength $flops]
  if {$total > $chain_limit * $chain_count} {
    error "scan: $total flops do not fit $chain_count chains of $chain_limit"
  }

  # Ends first, while the old chains still lead to them
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [chain_head $chain]
    lappend tails [chain_tail $chain]
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }

  # Bands of equal counts from the top, groups in the order of their centres; a group on
  # the edge of two bands is parted between them by height.
  set ordered {}
  foreach group [lsort -integer -decreasing -index 1 [flop_groups $flops $key]] {
    set by_height [lmap flop [lindex $group 2] {list [lindex [center $flop] 1] $flop}]
    foreach entry [lsort -integer -decreasing -index 0 $by_height] {
      lappend ordered [lindex $entry 1]
    }
  }

  set channel [open $file w]
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($total - $first) / ($chain_count - $chain)}]
    set band [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    # Top half east, bottom half west, by flop count
    set upper {}
    set lower {}
    set count 0
    foreach group [lsort -integer -decreasing -index 1 [flop_groups $band $key]] {
      if {$count < $length / 2} {
        lappend upper $group
      } else {
        lappend lower $group
      }
      incr count [llength [lindex $group 2]]
    }
    set order [walk [concat [serpentine $upper east] [serpentine $lower west]]]

    set previous [lindex $heads $chain]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
      puts $channel "$chain [$flop getName]"
    }
    # Where the chain ends on another flop, the port's path leaves a buffer that also feeds
    # logic at its input: moving that input had changed the logic (the first square top lost
    # equivalence at its tree stage).
    lassign [lindex $tails $chain] tail kept
    if {[$tail getNet] ne $previous} {
      set tail $kept
    }
    $tail connect $previous
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $channel

  # Tie cells that held the scan outputs low go with their last load; the islands keep theirs.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[output_pin $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}
