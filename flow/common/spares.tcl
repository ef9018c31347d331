# Spare-cell islands, and stage figures that count the spares apart

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# The island list as a dictionary: gap (sites), mix (master and count in index order),
# clocks (domain to source) and islands (name, box in um and domain of each). The islands
# come from the outline's settings, as a flat list of name, box and domain.
proc read_spare_list {file islands} {
  set list [dict create gap 0 mix {} clocks {} islands {}]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    switch -- [lindex $words 0] {
      "" - distance {}
      gap {
        dict set list gap [lindex $words 1]
      }
      mix {
        dict lappend list mix [lrange $words 1 2]
      }
      clock {
        dict set list clocks [lindex $words 1] [lindex $words 2]
      }
      default {
        close $channel
        error "spares: $file: cannot read '$line'"
      }
    }
  }
  close $channel
  if {[llength $islands] % 6} {
    error "spares: the outline's island list has [llength $islands] words, not six to an island"
  }
  foreach {name x_low y_low x_high y_high domain} $islands {
    dict lappend list islands [list $name [list $x_low $y_low $x_high $y_high] $domain]
  }
  if {![llength [dict get $list mix]] || ![llength [dict get $list islands]]} {
    error "spares: $file lists no mix or no island"
  }
  return $list
}

# The net of a clock source, given as pin:INSTANCE/PIN or port:NAME
proc spare_clock_net {source} {
  set block [ord::get_db_block]
  set net NULL
  if {[regexp {^pin:(.+)/([^/]+)$} $source -> name pin]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
    }
  } elseif {[regexp {^port:(.+)$} $source -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "spares: clock source $source has no net"
  }
  return $net
}

# One island: its cells row by row from the lower left of the box, each in its row's
# orientation on the site grid and fixed, with gap empty sites between neighbours and
# beside any fixed cell. Inputs are tied to the island's tie cells in turn, flop clocks go
# to the clock net, and outputs stay open. Returns the names of the gates, ties and tie nets.
proc build_island {name box mix gap clock_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x_low y_low x_high y_high

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y_low && [$row_box yMax] <= $y_high &&
        [$row_box xMin] < $x_high && [$row_box xMax] > $x_low} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  if {![llength $rows]} {
    error "spares: island $name has no row in its box"
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set margin [expr {$gap * [[[lindex $rows 0] getSite] getWidth]}]

  # Fixed cells in or beside the box, taps among them
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x_high + $margin && [$cell_box xMax] > $x_low - $margin &&
        [$cell_box yMin] < $y_high && [$cell_box yMax] > $y_low} {
      lappend fixed [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    }
  }

  set index 0
  set row_index 0
  set cursor $x_low
  set cells {}
  foreach entry $mix {
    lassign $entry master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set width [$master getWidth]
    for {set copy 0} {$copy < $count} {incr copy} {
      while 1 {
        if {$row_index >= [llength $rows]} {
          error "spares: island $name does not fit its box ($master_name, spare [llength $cells] of the mix)"
        }
        set row [lindex $rows $row_index]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set x [expr {$origin + max(0, ($cursor - $origin + $site - 1) / $site) * $site}]
        if {$x + $width > min($x_high, [$row_box xMax])} {
          incr row_index
          set cursor $x_low
          continue
        }
        set blocked 0
        foreach cell_box $fixed {
          lassign $cell_box fixed_x_low fixed_y_low fixed_x_high fixed_y_high
          if {$fixed_y_low < [$row_box yMax] && $fixed_y_high > [$row_box yMin] &&
              $x < $fixed_x_high + $margin && $x + $width > $fixed_x_low - $margin} {
            set cursor [expr {$fixed_x_high + $margin}]
            set blocked 1
            break
          }
        }
        if {!$blocked} break
      }

      set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $name $index]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      # FIRM is the database's name for the DEF's FIXED
      $inst setPlacementStatus FIRM
      lappend cells $inst
      set cursor [expr {$x + $width + $margin}]
      incr index
    }
  }

  # Tie nets, one for each tie cell
  set ties {}
  foreach inst $cells {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [odb::dbNet_create $block "spare_${name}_tie[llength $ties]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      lappend ties $net
    }
  }
  if {![llength $ties]} {
    error "spares: island $name has no tie cell"
  }

  set untouched {}
  set input 0
  foreach inst $cells {
    set flop 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[$iterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        set flop 1
      } elseif {[$iterm getSigType] eq "SIGNAL"} {
        $iterm connect [lindex $ties [expr {$input % [llength $ties]}]]
        incr input
      }
    }
    if {!$flop} {
      lappend untouched [$inst getName]
    }
  }
  # The free sites of the box are blocked, so that every spare keeps its gap to its
  # neighbours through legalization and repair. A blockage over a fixed cell fails the
  # placement check, so each row is blocked only between its spares and taps. Design cells
  # may abut the box.
  foreach row $rows {
    set row_box [$row getBBox]
    set taken {}
    foreach cell_box [concat $fixed [lmap inst $cells {
        set cell_box [$inst getBBox]
        list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]}]] {
      lassign $cell_box cell_x_low cell_y_low cell_x_high cell_y_high
      if {$cell_y_low < [$row_box yMax] && $cell_y_high > [$row_box yMin]} {
        lappend taken [list $cell_x_low $cell_x_high]
      }
    }
    set free_x $x_low
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval cell_x_low cell_x_high
      if {$cell_x_low > $free_x} {
        odb::dbBlockage_create $block $free_x [$row_box yMin] [expr {min($cell_x_low, $x_high)}] [$row_box yMax]
      }
      set free_x [expr {max($free_x, $cell_x_high)}]
    }
    if {$free_x < $x_high} {
      odb::dbBlockage_create $block $free_x [$row_box yMin] $x_high [$row_box yMax]
    }
  }

  puts [format "spares: island %s, %d cells in %d rows from (%.3f, %.3f) um, %d inputs on %d ties" $name \
    [llength $cells] [expr {$row_index + 1}] [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] \
    $input [llength $ties]]
  return [concat $untouched [lmap net $ties {$net getName}]]
}

# Every island of the list. Gates, ties and tie nets are left untouched by repair, so that
# none is used, sized or removed; the flops are not, because the tree builder stops at an
# untouchable clock sink.
proc build_islands {file islands} {
  set list [read_spare_list $file $islands]
  set untouched {}
  foreach island [dict get $list islands] {
    lassign $island name box domain
    if {![dict exists $list clocks $domain]} {
      error "spares: island $name is in $domain, which has no clock source"
    }
    set clock_net [spare_clock_net [dict get $list clocks $domain]]
    lappend untouched {*}[build_island $name $box [dict get $list mix] [dict get $list gap] $clock_net]
  }
  global_connect
  foreach name $untouched {
    set_dont_touch $name
  }
}

# Stage summaries count the spares apart, so that the design's own figures compare with
# those of earlier releases. The shared report is left as it is, because the stamp of every
# stage holds it, and its cell line is written again here.
rename report_stage report_stage_all_cells
proc report_stage {stage} {
  global reports_dir
  report_stage_all_cells $stage

  set cells 0
  set flops 0
  set slvt 0
  set spares 0
  set spare_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set flop [regexp {^(SDFH|DFFHQN)} $master]
    if {[is_spare $inst]} {
      incr spares
      incr spare_flops $flop
      continue
    }
    incr cells
    incr flops $flop
    incr slvt [string match *_ASAP7_75t_SL $master]
  }
  set line [format "cells %d, flops %d, SLVT %d (%.1f%%); spares %d (%d flops)" $cells $flops $slvt \
    [expr {100.0 * $slvt / $cells}] $spares $spare_flops]

  set file $reports_dir/$stage.summary.txt
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -line {^cells \d+, flops \d+, SLVT .*$} $text $line text]} {
    error "spares: no cell line in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# The island blockages come off before fill, so that the free sites of an island get
# fillers and its wells and implants run through to the row's taps.
proc unblock_islands {file islands} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [lmap island [dict get [read_spare_list $file $islands] islands] {
    lmap value [lindex $island 1] {expr {round($value * $dbu)}}
  }]
  set removed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach island $boxes {
      lassign $island x_low y_low x_high y_high
      if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        odb::dbBlockage_destroy $blockage
        incr removed
        break
      }
    }
  }
  puts "spares: $removed island blockages removed before fill"
}
