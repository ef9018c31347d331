# Metal fix: the connections of a fix list made on the routed top, spares only, and the
# changed nets routed with every other net near them held, then the chain list and the
# list of used spares. The held route's DEF goes to scripts/splice_nets.py.
source $::env(ECO_SETUP)
source $::env(FLOW_DIR)/common/spares.tcl
set started [clock seconds]
set ::clock_tree_built 1

read_db $::env(ECO_START)/final.odb
apply_layout_settings
read_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START)/final.spef
}
set block [ord::get_db_block]
set summary [open $reports_dir/fix.notes.txt w]
proc note {text} {
  puts "fix: $text"
  puts $::summary $text
  flush $::summary
}

# Names in the list are written plainly; the database keeps bus brackets escaped
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "fix: no instance $name"
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "fix: $inst_name has no pin $pin"
  }
  return $iterm
}

proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

# Fix list
set connections {}
set chain_joins {}
set channel [open $::env(FIX_LIST)]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  switch -- [lindex $words 0] {
    "" {}
    connect {
      if {[llength $words] != 4} {
        error "fix: cannot read '$line'"
      }
      lappend connections [lrange $words 1 3]
    }
    chain {
      if {[llength $words] != 4 || [lindex $words 2] ne "after"} {
        error "fix: cannot read '$line'"
      }
      lappend chain_joins [list [lindex $words 1] [lindex $words 3]]
    }
    default {
      error "fix: cannot read '$line'"
    }
  }
}
close $channel

# Every reference is resolved on the start database before the first edit. A spare's input
# must still sit on its island's tie net and its output be open; a design cell may only have
# an input moved.
set spares {}
set new_nets {}
set edits {}
foreach connection $connections {
  lassign $connection inst_name pin reference
  set iterm [find_iterm $inst_name $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set spare [string match spare_* [$inst getName]]
  if {$spare} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "fix: $inst_name is not a fixed spare"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "fix: $inst_name/$pin already drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie* [$net getName]])} {
      error "fix: $inst_name/$pin is not on a tie net"
    }
    if {[$inst getName] ni $spares} {
      lappend spares [$inst getName]
    }
  } elseif {![$iterm isInputSignal]} {
    error "fix: $inst_name/$pin is an output of a design cell"
  }

  switch -glob -- $reference {
    tie {
      if {!$spare} {
        error "fix: $inst_name/$pin of a design cell cannot stay on a tie net"
      }
      continue
    }
    pin:* {
      set source [string range $reference 4 end]
      set slash [string last / $source]
      set target [[find_iterm [string range $source 0 [expr {$slash - 1}]] [string range $source [expr {$slash + 1}] end]] getNet]
      if {$target eq "NULL"} {
        error "fix: $source has no net"
      }
    }
    new:* {
      set name [string range $reference 4 end]
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          error "fix: net $name exists already"
        }
        dict set new_nets $name ""
      }
      set target $name
    }
    default {
      error "fix: cannot read the net '$reference'"
    }
  }
  lappend edits [list $iterm $target]
}
note "[llength $edits] pins to connect on [llength $spares] spares ([join $spares {, }]) and [llength $new_nets] new nets"

# Slack at the design pins that the fix takes over, before it
set moved_pins {}
foreach edit $edits {
  set iterm [lindex $edit 0]
  if {![string match spare_* [[$iterm getInst] getName]]} {
    lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
foreach name $moved_pins {
  set pin [get_pins $name]
  note [format "before: %s setup %+.1f ps, hold %+.1f ps" [plain $name] [get_property $pin slack_max] \
    [get_property $pin slack_min]]
}

# The edit. Spares and tie nets are don't-touch, which also blocks a script's edits, so the
# mark is lifted for the edit and set again after it.
global_route -start_incremental
set tie_nets {}
foreach name $spares {
  [$block findInst $name] setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[string match spare_*_tie* [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
foreach name [dict keys $new_nets] {
  dict set new_nets $name [odb::dbNet_create $block $name]
}
set touched {}
foreach edit $edits {
  lassign $edit iterm target
  if {[dict exists $new_nets $target]} {
    set target [dict get $new_nets $target]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ni $touched} {
      lappend touched $old
    }
  }
  $iterm connect $target
  if {$target ni $touched} {
    lappend touched $target
  }
}
foreach name $spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
note "[llength $touched] nets touched: [join [lsort [lmap net $touched {$net getName}]] {, }]"

set rerouted $touched
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $results_dir/edit.def

# The router moves wires of other nets to make way, 525 of them on a first try of this fix.
# Every net with wire within 15 um of a cell of the changed nets is therefore held, as
# special wires of exactly its shapes, which the router keeps. Only the changed nets go on
# to the final DEF, so the held nets keep their wiring as it was, and a net outside the
# window that the router moves all the same is caught there.
set margin [expr {15 * [$block getDbUnitsPerMicron]}]
set xs {}
set ys {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {$net in $touched || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set rects {}
  set inside 0
  while {[$iterator next $shape]} {
    if {[$shape xMax] >= $window_x0 && [$shape xMin] <= $window_x1 && [$shape yMax] >= $window_y0 && [$shape yMin] <= $window_y1} {
      set inside 1
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      set dx [expr {[$shape xMin] - [$via_box xMin]}]
      set dy [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        lappend rects [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    } else {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  if {!$inside} {
    continue
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    odb::dbSBox_create $special_wire {*}$rect NONE
  }
  incr held
}
note [format "held %d nets with wire in %.1f %.1f %.1f %.1f um" $held {*}[lmap value $window {
  expr {double($value) / [$block getDbUnitsPerMicron]}}]]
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
  if {![catch {detailed_route -output_drc $reports_dir/fix.route.drc.rpt -verbose 1} message]} {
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
    if {$stuck_net ni $rerouted} {
      lappend rerouted $stuck_net
    }
  }
}
set channel [open $results_dir/touched_nets.txt w]
puts $channel "# Nets whose wires the metal fix took out: touched by the fix, or named by the router"
foreach net $rerouted {
  puts $channel "[expr {$net in $touched ? {touched} : {router}}] [$net getName]"
}
close $channel
write_def $results_dir/routed.def

# Chain list: the spare follows its neighbour, in the tree stage's list of the start
set channel [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel
foreach join $chain_joins {
  lassign $join spare after
  set index [lsearch -exact [lmap line $chain_lines {plain [lindex [split $line] 1]}] $after]
  if {$index < 0} {
    error "fix: $after is in no chain"
  }
  set bit [lindex [split [lindex $chain_lines $index]] 0]
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "$bit [[find_inst $spare] getName]"]
  note "chain $bit: [plain $spare] after [plain $after], [llength [lsearch -all -regexp $chain_lines "^$bit "]] flops, one more inversion"
}
set channel [open $results_dir/final.chains.txt w]
puts $channel [join $chain_lines \n]
close $channel

# Used spares, for the spare check and the floorplan and scan check
set channel [open $results_dir/used_spares.txt w]
puts $channel "# Spares that the metal fix uses, written by flow/eco/fix.tcl from $::env(FIX_LIST)"
foreach name $spares {
  set inst [$block findInst $name]
  set pins [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
  }]
  puts $channel "$name [[$inst getMaster] getName] [join $pins { }]"
}
close $channel

note "stage time [expr {[clock seconds] - $started}] s"
close $summary
