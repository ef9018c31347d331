# Per-port timing of one level, case and corner, from the checkout's constraints or a hand-off folder
sta::set_thread_count 1

proc input {name} {
  set files $::env($name)
  if {![llength $files]} {
    error "handoff timing: $name names no file"
  }
  foreach file $files {
    if {![file readable $file]} {
      error "handoff timing: $name '$file' is missing"
    }
  }
  return $files
}

# Every message from the Liberty on is captured, and a warning stops the session. A constraint
# that names a missing object is dropped with only a warning, and a pair of clocks without a
# common period shows only as a warning at the path queries. Warnings that match allowed pass,
# and their number is kept in passed.
set passed 0
proc checked {label allowed body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options "handoff timing: $label: $result"
  }
  set warnings [regexp -all -inline -line {^.*\m(?:Warning|WARNING)\M.*$} $text]
  foreach warning $warnings {
    if {$allowed eq "" || ![regexp $allowed $warning]} {
      error "handoff timing: $label printed [llength $warnings] warnings, the first not allowed: $warning"
    }
  }
  set ::passed [llength $warnings]
  return $result
}

# Design
set level $::env(HANDOFF_LEVEL)
set source $::env(HANDOFF_SOURCE)
if {$source ni {checkout folder}} {
  error "handoff timing: HANDOFF_SOURCE is '$source', not checkout or folder"
}

# The kit's SIMPLE libraries warn about timing groups on output pins (Warning 1212), and those
# are counted. Any other warning from a Liberty file fails, the SRAM's and the partition's too.
set kit_warning {^Warning 1212: \S*/asap7sc7p5t_SIMPLE_[^/\s]+ line \d+, timing group from output port\.$}
foreach file [input HANDOFF_LIBERTY] {
  checked $file $kit_warning {read_liberty $file}
  if {$passed} {
    puts "handoff timing: $passed kit warnings 1212 (timing group from output port) in [file tail $file]"
  }
}
checked "netlist and parasitics" "" {
  read_verilog [input HANDOFF_NETLIST]
  link_design $level
  read_spef [input HANDOFF_SPEF]
}

# The checkout's constraints measure the mean clock arrival on the built tree and leave the
# clocks ideal. A stand-alone file must do all of that itself, so it gets no help here.
if {$source eq "checkout"} {
  set ::clock_tree_built 1
  # The top's port delays count from sign-off's reference registers where HANDOFF_REFERENCE
  # names them, as the stand-alone file was written
  if {[info exists ::env(HANDOFF_REFERENCE)]} {
    source [file join [file dirname [info script]] timing_session.tcl]
    read_reference_table "handoff timing" [lindex [input HANDOFF_REFERENCE] 0]
  }
}
foreach file [input HANDOFF_SDC] {
  checked $file "" {read_sdc $file}
}
if {$source eq "checkout"} {
  checked "propagated clocks" "" {set_propagated_clock [all_clocks]}
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "handoff timing: clock [get_name $clock] is not propagated"
  }
}

# Port delays as the timer holds them, one row a port, clock, edge and side
set rows {}
set scratch [file tempfile written]
close $scratch
checked "write_sdc" "" {write_sdc -digits 4 $written}
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -clock_fall)?(?: -rise| -fall)?(?: -min| -max)?)(?: -add_delay)?( -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp $delay_pattern $line -> direction value clock edges with_reference reference port]} {
    error "handoff timing: unparsed port delay: $line"
  }
  if {$with_reference eq ""} {
    error "handoff timing: $direction delay at $port has no reference pin: $line"
  }
  set figure [string trim "${direction}_delay $clock[string map {" -" " "} $edges]"]
  lappend rows [list $port $figure $value $reference]
}
if {![llength $rows]} {
  error "handoff timing: no port delay"
}

# Worst setup and hold at every port bit, from the paths that start or end there. The
# port's own slack property is not used, since it reads minus the arrival at a port that
# drives nothing (test_mode of the partition, hburst of the top) until a search has passed it.
proc worst {side args} {
  set worst ""
  set ends [checked "timing query" "" {
    find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1
  }]
  foreach end $ends {
    set value [get_property $end slack]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return ""
  }
  format %.2f $worst
}

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach port $ports {
  set object [get_ports $port]
  set from_or_to [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  lappend rows [list $port setup_slack [worst max $from_or_to $object] ""]
  lappend rows [list $port hold_slack [worst min $from_or_to $object] ""]
}

# Internal worst, register to register
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
foreach {side figure} {max setup_slack min hold_slack} {
  set value [worst $side {*}$registers]
  if {$value eq ""} {
    error "handoff timing: no register-to-register path for $figure"
  }
  lappend rows [list internal $figure $value ""]
}

set tsv [open $::env(HANDOFF_TSV) w]
puts $tsv "# Generated by scripts/handoff_timing.tcl from $level with [lmap file $::env(HANDOFF_SDC) {file tail $file}] ($source)"
puts $tsv [join {object figure value reference} \t]
foreach row $rows {
  puts $tsv [join $row \t]
}
close $tsv
puts "handoff timing: $level, [llength $ports] ports, $::env(HANDOFF_TSV)"
