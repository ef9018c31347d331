# Stand-alone constraints of one level, timing case and corner, written from the routed layout
sta::set_thread_count 1

proc input {name} {
  set files $::env($name)
  if {![llength $files]} {
    error "handoff constraints: $name names no file"
  }
  foreach file $files {
    if {![file readable $file]} {
      error "handoff constraints: $name '$file' is missing"
    }
  }
  return $files
}

# Every message from the Liberty on is captured, and a warning stops the generator, since a
# constraint that names a missing object is dropped with only a warning. Warnings that match
# allowed pass, and their number is kept in passed.
set passed 0
proc checked {label allowed body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options "handoff constraints: $label: $result"
  }
  set warnings [regexp -all -inline -line {^.*\m(?:Warning|WARNING)\M.*$} $text]
  foreach warning $warnings {
    if {$allowed eq "" || ![regexp $allowed $warning]} {
      error "handoff constraints: $label printed [llength $warnings] warnings, the first not allowed: $warning"
    }
  }
  set ::passed [llength $warnings]
  return $result
}

# Design. The kit's SIMPLE libraries warn about timing groups on output pins (Warning 1212),
# and only those pass, counted by library.
set level $::env(HANDOFF_LEVEL)
set kit_warning {^Warning 1212: \S*/asap7sc7p5t_SIMPLE_[^/\s]+ line \d+, timing group from output port\.$}
foreach file [input HANDOFF_LIBERTY] {
  checked $file $kit_warning {read_liberty $file}
  if {$passed} {
    puts "handoff constraints: $passed kit warnings 1212 (timing group from output port) in [file tail $file]"
  }
}
checked "netlist and parasitics" "" {
  read_verilog [input HANDOFF_NETLIST]
  link_design $level
  read_spef [input HANDOFF_SPEF]
}

# Every constraint command that the checkout runs is counted by kind, and the ports that
# keep a case value are tracked, so that the written file can be held to them.
set kinds {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_clock_transition set_propagated_clock set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_case_analysis unset_case_analysis set_driving_cell
  set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_units
}
set executed {}
set cased {}
proc count {kind command operation} {
  dict incr ::executed $kind
  set objects [lindex $command end]
  if {$kind eq "set_case_analysis"} {
    foreach object $objects {
      dict set ::cased $object 1
    }
  } elseif {$kind eq "unset_case_analysis"} {
    foreach object $objects {
      dict unset ::cased $object
    }
  }
}
foreach kind $kinds {
  if {[info commands ::$kind] ne ""} {
    trace add execution ::$kind enter [list count $kind]
  }
}

# The checkout's constraints on the built tree. The top's port delays count from the
# registers that sign-off's session counted them from, where HANDOFF_REFERENCE names them
# (scripts/signoff_reference.py), so that the file's budgets are the ones signed off.
source [file join [file dirname [info script]] timing_session.tcl]
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  read_reference_table "handoff constraints" [lindex [input HANDOFF_REFERENCE] 0]
}
set ::clock_tree_built 1
foreach file [input HANDOFF_SDC] {
  checked $file "" {read_sdc $file}
}
foreach kind $kinds {
  if {[info commands ::$kind] ne ""} {
    trace remove execution ::$kind enter [list count $kind]
  }
}
checked "propagated clocks" "" {set_propagated_clock [all_clocks]}

# The timer's own view of the constraints, without its dated banner
set scratch [file tempfile written]
close $scratch
checked "write_sdc" "" {write_sdc -digits 4 $written}
set channel [open $written]
set lines [lmap line [split [string trimright [read $channel]] \n] {
  if {[string match #* $line]} continue
  set line
}]
close $channel
file delete $written

if {[lindex $lines 0] ne "current_design $level"} {
  error "handoff constraints: the timer's file opens with '[lindex $lines 0]'"
}

# Each command once, with its continuation lines joined
set commands {}
set command ""
foreach line $lines {
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  lappend commands [append command $line]
  set command ""
}

# Every command must be of a kind that the checkout ran, and every kind that it ran must
# be there. A case value that the checkout took back again (scan_en in the scan-enable
# case of the partition) is not expected.
set written_kinds {}
foreach command $commands {
  set kind [lindex [split $command] 0]
  if {$kind ni {current_design set_propagated_clock} && ![dict exists $executed $kind]} {
    error "handoff constraints: the timer wrote a command the checkout never ran: [string range $command 0 200]"
  }
  dict incr written_kinds $kind
}
dict for {kind calls} $executed {
  if {[string match unset_* $kind] || ($kind eq "set_case_analysis" && ![dict size $cased])} {
    continue
  }
  if {![dict exists $written_kinds $kind]} {
    error "handoff constraints: the checkout ran $calls $kind, the written file has none"
  }
}

# Every clock propagated, every port delay from the register that at_mean_arrival chose or
# that sign-off's session counted from
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  dict lappend chosen $clock $label
}
foreach clock [array names ::ess_top_reference] {
  dict lappend chosen $clock $::ess_top_reference($clock)
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {"set_propagated_clock \[get_clocks {$name}\]" ni $commands} {
    error "handoff constraints: clock $name is not propagated"
  }
}
foreach command $commands {
  if {![regexp {^set_(input|output)_delay } $command]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
    error "handoff constraints: port delay without a reference pin: $command"
  }
  if {![dict exists $chosen $clock] || $pin ni [dict get $chosen $clock]} {
    error "handoff constraints: reference pin $pin is neither the register that at_mean_arrival chose for $clock nor sign-off's"
  }
}

# Header, which names the inputs by the names they were given
set case $::env(HANDOFF_CASE)
set corner $::env(HANDOFF_CORNER)
set header [list \
  "# Generated by scripts/handoff_constraints.tcl from the routed $level of $::env(HANDOFF_BUILD) and $::env(HANDOFF_SDC)" \
  "# Stand-alone constraints of $level, case $case, corner [string toupper $corner], in ps and fF."]
if {[info exists ::env(HANDOFF_MODEL)]} {
  lappend header "# Written with every partition linked by its model $::env(HANDOFF_MODEL)."
}
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  lappend header "# Port delays count from the reference registers of sign-off's own session at this mode and corner."
}
lappend header "# Read after nothing, one corner a session, on $level.v and $level.spef with the kit's and the SRAM's Liberty."

# No folder of this machine may show in the file
set folders [list [pwd] /tmp]
foreach name {HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  foreach file $::env($name) {
    lappend folders [file dirname [file normalize $file]]
  }
}
foreach line [concat $header $lines] {
  foreach folder [lsort -unique $folders] {
    if {[string length $folder] > 1 && [string first $folder $line] >= 0} {
      error "handoff constraints: the written file names $folder: $line"
    }
  }
}

# The file: header, design line, units, then the timer's commands
set channel [open $::env(HANDOFF_SDC_OUT) w]
puts $channel [join $header \n]
puts $channel [lindex $lines 0]
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join [lrange $lines 1 end] \n]
close $channel
puts "handoff constraints: [llength $commands] commands, [dict size $written_kinds] kinds, $::env(HANDOFF_SDC_OUT)"
