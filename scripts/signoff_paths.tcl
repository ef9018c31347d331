# Sign-off's worst setup and hold paths of one level, mode and corner, timed again on a hand-off folder
sta::set_thread_count 1

proc input {name} {
  set files $::env($name)
  if {![llength $files]} {
    error "signoff paths: $name names no file"
  }
  foreach file $files {
    if {![file readable $file]} {
      error "signoff paths: $name '$file' is missing"
    }
  }
  return $files
}

# Every message from the Liberty on is captured, and a warning stops the session: a name
# that matches nothing is dropped with only a warning, and a pair of clocks without a common
# period is left out of the queries. Lines that match allowed pass (the kit's SIMPLE
# libraries warn about timing groups on output pins).
proc checked {label allowed body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options "signoff paths: $label: $result"
  }
  foreach warning [regexp -all -inline -line {^.*\m(?:Warning|WARNING)\M.*$} $text] {
    if {$allowed eq "" || ![regexp $allowed $warning]} {
      error "signoff paths: $label printed a warning: $warning"
    }
  }
  return $result
}

# Report lines of report_checks -format full_clock_expanded -fields {slew cap fanout}
set number {-?[0-9]+\.[0-9]+}
set pin_line "^\\s*(?:(\\d+)\\s+($number)\\s+)?($number)\\s+($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\[^()\]+)\\)$"
set label_line "^\\s*($number)\\s+($number)\\s+(?:(\\^|v)\\s+)?(\\S.*)$"
set total_line "^\\s*($number)\\s+(data arrival time|data required time|slack \\((?:MET|VIOLATED)\\))$"
set labels {
  {^clock \S+ \((rise|fall) edge\)$} clock_edge
  {^clock source latency$} source_latency
  {^clock network delay \((ideal|propagated)\)$} network_latency
  {^(input|output) external delay$} external_delay
  {^clock uncertainty$} uncertainty
  {^clock reconvergence pessimism$} crpr
  {^library (setup|hold|recovery|removal) time$} library
  {^clock gating (setup|hold) time$} library
  {^(max|min)_delay$} path_delay
}

# Every line must be known, or the report is refused. A path is a dict with its header
# fields and its rows; a row is a dict with section, kind, name, edge, cell, fanout, cap,
# slew, delay and time, as the report writes them (ns and fF).
proc parse_report {text source} {
  set paths {}
  set path {}
  set state none
  set number 0
  set continued 0
  foreach line [split $text \n] {
    incr number
    set line [string trimright $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[WARNING STA-\d+\]} $line] || [regexp {^Warning: } $line]} {
      puts "signoff paths: $source:$number: $line"
      continue
    }
    # A long name puts the description of its point on the next line.
    if {$continued && [regexp {^\s+\(.+\)$} $line]} {
      set continued 0
      continue
    }
    set continued 0
    if {[regexp {^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$} $line -> field name description]} {
      set field [string tolower $field]
      if {$field eq "startpoint"} {
        if {$state ne "none"} {
          error "signoff paths: $source:$number: path of [dict get $path startpoint] has no slack"
        }
        set path [dict create startpoint $name rows {}]
        set state header
      } elseif {$state ne "header"} {
        error "signoff paths: $source:$number: endpoint before a startpoint"
      }
      dict set path $field $name
      set continued [expr {$description eq ""}]
      continue
    }
    if {$state eq "none"} {
      error "signoff paths: $source:$number: unparsed line outside a path: $line"
    }
    if {[regexp {^Path (Group|Type): (.+)$} $line -> field value]} {
      dict set path [string tolower $field] $value
      continue
    }
    if {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} {
      foreach field {startpoint endpoint group type} {
        if {![dict exists $path $field]} {
          error "signoff paths: $source:$number: path has no $field"
        }
      }
      set state launch
      continue
    }
    if {[regexp {^-+$} $line]} {
      continue
    }
    if {$state eq "header"} {
      error "signoff paths: $source:$number: unparsed line: $line"
    }

    set row [dict create name "" edge "" cell "" fanout "" cap "" slew "" delay "" time ""]
    if {[regexp $::pin_line $line -> fanout cap slew delay time edge name cell]} {
      dict set row kind pin
      foreach field {fanout cap slew delay time edge name cell} {
        dict set row $field [set $field]
      }
    } elseif {[regexp $::total_line $line -> time label]} {
      switch -- $label {
        "data arrival time" {dict set row kind arrival}
        "data required time" {dict set row kind required}
        default {dict set row kind slack}
      }
      dict set row name $label
      dict set row time $time
    } elseif {[regexp $::label_line $line -> delay time edge label]} {
      set kind ""
      foreach {pattern known} $::labels {
        if {[regexp $pattern $label]} {
          set kind $known
          break
        }
      }
      if {$kind eq ""} {
        error "signoff paths: $source:$number: unparsed line: $line"
      }
      foreach field {kind delay time edge} {
        dict set row $field [set $field]
      }
      dict set row name $label
    } else {
      error "signoff paths: $source:$number: unparsed line: $line"
    }

    # Sections: the launch clock up to the start register's clock pin or the input delay,
    # the data path up to the arrival, the capture clock, then the check itself
    set kind [dict get $row kind]
    switch $state {
      launch {
        if {$kind eq "arrival"} {
          error "signoff paths: $source:$number: arrival before any data"
        }
        if {$kind eq "external_delay"} {
          set state data
        }
        dict set row section $state
        if {$kind eq "pin" && [string first "[dict get $path startpoint]/" [dict get $row name]] == 0} {
          set state data
        }
      }
      data {
        dict set row section data
        if {$kind eq "arrival"} {
          set state capture
        }
      }
      capture {
        if {$kind ni {clock_edge source_latency network_latency pin}} {
          set state check
        }
        dict set row section $state
      }
      check {
        dict set row section check
      }
    }

    # The totals under the check repeat the required and arrival times
    if {$state eq "check" && ($kind eq "arrival" || ($kind eq "required" && [dict exists $path required]))} {
      continue
    }
    if {$kind eq "required"} {
      dict set path required [dict get $row time]
    }
    dict lappend path rows $row
    if {$kind eq "slack"} {
      if {$state ne "check"} {
        error "signoff paths: $source:$number: slack before the check"
      }
      lappend paths $path
      set state none
    }
  }
  if {$state ne "none"} {
    error "signoff paths: $source: the last path is cut off before its slack"
  }
  return $paths
}

proc path_slack {path} {
  dict get [lindex [dict get $path rows] end] time
}

proc read_signoff {file} {
  if {![file readable $file]} {
    error "signoff paths: $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths [parse_report $text $file]
  if {![llength $paths]} {
    error "signoff paths: $file holds no path"
  }

  # The worst of the report, the first of equals
  set worst [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    if {[path_slack $path] < [path_slack $worst]} {
      set worst $path
    }
  }
  return $worst
}

# The same start, pins, edges and end as sign-off's path
proc port_or_pin {row} {
  set kind [expr {[dict get $row cell] in {in out} ? "ports" : "pins"}]
  set found [get_$kind -quiet [dict get $row name]]
  if {[llength $found] != 1} {
    error "signoff paths: the folder has no $kind [dict get $row name]"
  }
  return $found
}
proc transition {row} {
  expr {[dict get $row edge] eq "^" ? "rise" : "fall"}
}
proc selection {path} {
  set launch {}
  set data {}
  foreach row [dict get $path rows] {
    if {[dict get $row kind] ne "pin"} {
      continue
    }
    switch [dict get $row section] {
      launch {
        set launch $row
      }
      data {
        lappend data $row
      }
    }
  }
  if {[llength $data] < 2} {
    error "signoff paths: the path from [dict get $path startpoint] has [llength $data] data pins"
  }
  set starts_at_port [expr {[dict get [lindex $data 0] cell] eq "in"}]
  if {$starts_at_port} {
    set start [lindex $data 0]
    set data [lrange $data 1 end]
  } elseif {$launch ne "" && [string first "[dict get $path startpoint]/" [dict get $launch name]] == 0} {
    set start $launch
  } else {
    error "signoff paths: no launch pin of [dict get $path startpoint]"
  }
  set selection [list -[transition $start]_from [port_or_pin $start]]
  foreach row [lrange $data 0 end-1] {
    lappend selection -[transition $row]_through [port_or_pin $row]
  }
  lappend selection -[transition [lindex $data end]]_to [port_or_pin [lindex $data end]]
  return $selection
}

proc scaled {value factor} {
  if {$value eq ""} {
    return ""
  }
  format %.3f [expr {$value * $factor}]
}

# Sign-off's two paths, read before the design so that a report it cannot read costs nothing
set level $::env(HANDOFF_LEVEL)
set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set timing $::env(SIGNOFF_TIMING)
set named {}
foreach side {setup hold} {
  dict set named $side [read_signoff $timing/$side.rpt]
}

# Design, read as the stand-alone timing sessions read a folder
set kit_warning {^Warning 1212: \S*/asap7sc7p5t_SIMPLE_[^/\s]+ line \d+, timing group from output port\.$}
foreach file [input HANDOFF_LIBERTY] {
  checked $file $kit_warning {read_liberty $file}
}
checked "netlist and parasitics" "" {
  read_verilog [input HANDOFF_NETLIST]
  link_design $level
  read_spef [input HANDOFF_SPEF]
}
foreach file [input HANDOFF_SDC] {
  checked $file "" {read_sdc $file}
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "signoff paths: clock [get_name $clock] is not propagated"
  }
}
set_cmd_units -time ns -capacitance fF

# Each named path on the folder, reported as sign-off reports it. A path that the folder
# leaves unconstrained, or that gets no arrival at all, is written without its stages, so that
# the comparison names it.
foreach {side delay} {setup max hold min} {
  set signoff_path [dict get $named $side]
  set picked [selection $signoff_path]
  set worst [expr {[checked "worst $side slack" "" {sta::worst_slack_cmd $delay}] * 1e12}]
  set ends [checked "$side path" "" {
    find_timing_paths -path_delay $delay {*}$picked -group_path_count 1 -endpoint_path_count 1
  }]
  set path [dict create startpoint [dict get $signoff_path startpoint] endpoint [dict get $signoff_path endpoint] \
    group "" type $delay rows {}]
  set timed yes
  if {![llength $ends]} {
    set loose [checked "$side path" "" {
      find_timing_paths -path_delay $delay {*}$picked -unconstrained -group_path_count 1 -endpoint_path_count 1
    }]
    set timed [expr {[llength $loose] ? "unconstrained" : "no arrival"}]
  } elseif {[llength $ends] > 1} {
    error "signoff paths: $side path from [dict get $signoff_path startpoint] to [dict get $signoff_path endpoint]\
      found [llength $ends] times in the folder"
  } else {
    sta::redirect_string_begin
    report_checks -path_delay $delay {*}$picked -format full_clock_expanded -fields {slew cap fanout} -digits 6
    set text [sta::redirect_string_end]
    set paths [parse_report $text "folder $side report"]
    if {[llength $paths] != 1} {
      error "signoff paths: the folder's $side report holds [llength $paths] paths"
    }
    set path [lindex $paths 0]
    foreach field {startpoint endpoint} {
      if {[dict get $path $field] ne [dict get $signoff_path $field]} {
        error "signoff paths: the folder's $side path has $field [dict get $path $field],\
          sign-off's [dict get $signoff_path $field]"
      }
    }
  }

  set tsv [open $::env(SIGNOFF_PATHS_PREFIX)_$side.tsv w]
  puts $tsv "# Generated by scripts/signoff_paths.tcl: sign-off's worst $side path of $level $mode $corner\
    ([file tail $timing/$side.rpt]) timed on the hand-off folder with [lmap file $::env(HANDOFF_SDC) {file tail $file}];\
    times in ps, capacitance in fF"
  puts $tsv [join {section kind name edge cell fanout cap slew delay time} \t]
  foreach field {startpoint endpoint group type} {
    puts $tsv [join [list path $field [dict get $path $field] "" "" "" "" "" "" ""] \t]
  }
  puts $tsv [join [list path timed $timed "" "" "" "" "" "" ""] \t]
  puts $tsv [join [list path worst_slack $level "" "" "" "" "" "" [format %.3f $worst]] \t]
  foreach row [dict get $path rows] {
    set values [list [dict get $row section] [dict get $row kind] [dict get $row name] [dict get $row edge] \
      [dict get $row cell] [dict get $row fanout] [dict get $row cap]]
    foreach field {slew delay time} {
      lappend values [scaled [dict get $row $field] 1000]
    }
    puts $tsv [join $values \t]
  }
  close $tsv
  if {$timed eq "yes"} {
    set timed "[scaled [path_slack $path] 1000] ps on the same path"
  }
  puts "signoff paths: $level $mode $corner $side: sign-off [scaled [path_slack $signoff_path] 1000] ps,\
    folder $timed, folder's worst [format %.3f $worst] ps"
}
