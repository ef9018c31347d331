# Checks that stop a stage, each printing a "check:" line when it passes

# A constraint whose name matches nothing is dropped with only a warning, so the commands
# in body run with their messages captured, and any warning among them stops the stage.
proc without_warnings {what body} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $body} message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }
  set warnings [regexp -all -inline -line {^.*\m(?:WARNING|Warning)\M.*$} $text]
  if {[llength $warnings]} {
    error "check: $what read with warnings, the first of [llength $warnings]: [lindex $warnings 0]"
  }
  puts "check: $what read with no warning"
}

# Every register data pin and output port timed
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    error "check: [string range [regsub -all {\s+} $text { }] 0 300]"
  }
  puts "check: no unconstrained endpoint"
}

# Macros placed inside the core, clear of each other, with their origin on the
# manufacturing grid and every signal pin centred on a track of its layer, since the router
# cannot reach a pin that stands between tracks (DRT-0073)
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid 1
  if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
  }
  set core [$block getCoreArea]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid"
    }
    foreach other $macros {
      set them [$other getBBox]
      if {[string compare $name [$other getName]] < 0 &&
          [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
          [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set pin [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set tracks [[$block findTrackGrid $layer] getGridY]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set tracks [[$block findTrackGrid $layer] getGridX]
      }
      if {$centre ni $tracks} {
        lappend faults "$name/[[$iterm getMTerm] getName] stands off the [$layer getName] tracks"
      }
    }
  }

  if {[llength $faults]} {
    error "check: [llength $faults] macro faults, first: [lindex $faults 0]"
  }
  puts "check: [llength $macros] macros inside the core, apart, on the grid and with their pins on tracks"
}

# Supply shapes joined, and every supply pin of every instance on a supply net of its own
# kind. The grid check sees only shapes, so a cell whose pin has lost its net passes it.
proc check_supplies {nets} {
  foreach net $nets {
    check_power_grid -net $net
  }

  set kinds {}
  foreach net $nets {
    dict set kinds $net [[[ord::get_db_block] findNet $net] getSigType]
  }
  set open {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $kinds [$net getName]] || [dict get $kinds [$net getName]] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "check: [llength $open] supply pins not on [join $nets { or }], first: [lindex $open 0]"
  }
  puts "check: $pins supply pins on [join $nets { and }]"
}
