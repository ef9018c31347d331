# Port timing of a level at one corner and one condition of drivers and loads, either of the
# routed netlist on its parasitics or of its timing model alone in a wrapper, for the model
# comparison
source flow/common/checks.tcl
set_thread_count $::env(THREADS)
set level $::env(MODEL_LEVEL)
set side $::env(MODEL_SIDE)
set out_dir $::env(MODEL_OUT_DIR)
set condition $::env(MODEL_CONDITION)

foreach name [concat MODEL_LIBS MODEL_DRIVER_SDC [dict get {layout {MODEL_NETLIST MODEL_SPEF MODEL_SDC} model {}} $side]] {
  foreach file $::env($name) {
    if {![file readable $file]} {
      error "model timing: $name '$file' is missing"
    }
  }
}
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $condition] || ![regexp {^([0-9.]+)?$} $::env(MODEL_LOAD_FF)]} {
  error "model timing: unread condition '$condition' or load '$::env(MODEL_LOAD_FF)'"
}

# Ports and their delays as the constraints set them, from the timer's own copy. A command
# that names no cell, pin or net of the netlist applies to the wrapper as it stands.
proc written_constraints {path} {
  write_sdc -digits 4 $path
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream

  set delays {}
  set port_commands {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    if {$command in {set_input_delay set_output_delay}} {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock] ||
          ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
        error "model timing: unread port delay: $line"
      }
      if {[string match "*-clock_fall*" $line]} {
        error "model timing: delay against a falling edge: $line"
      }
      dict set delays [list $command $port $clock] 1
      continue
    }
    if {$command in {set_clock_uncertainty set_driving_cell current_design}} {
      continue
    }
    if {[regexp {get_(cells|pins|nets|lib_cells|lib_pins)} $line]} {
      continue
    }
    lappend port_commands $line
  }
  list [dict keys $delays] $port_commands
}

# Every port delay from its clock edge at the port, with no reference register and no
# uncertainty, so that a slack reads as the port's own figure, as a model states it.
proc zero_port_delays {delays} {
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  foreach delay $delays {
    lassign $delay command port clock
    set object [get_ports $port]
    if {$command eq "set_input_delay"} {
      unset_input_delay -clock $clock $object
    } else {
      unset_output_delay -clock $clock $object
    }
  }
  foreach delay $delays {
    lassign $delay command port clock
    $command 0 -clock $clock -add_delay [get_ports $port]
  }
}

# Drivers and loads of the condition, the same in both sessions. The constraints' driving
# cell goes on every input as they write it, clock pins included, so the model is also read
# at the clock edge of a real driver, and both sessions see its delay and slew at the same pins.
proc apply_condition {} {
  foreach file $::env(MODEL_DRIVER_SDC) {
    set stream [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#.*)?$}]
    close $stream
    if {![llength $lines]} {
      error "model timing: no driving cell in $file"
    }
    foreach line $lines {
      if {![string match "set_driving_cell *" $line]} {
        error "model timing: unread line in $file: $line"
      }
    }
    without_warnings $file {
      foreach line $lines {
        eval $line
      }
    }
  }
  if {$::env(MODEL_LOAD_FF) ne ""} {
    set_load -pin_load $::env(MODEL_LOAD_FF) [all_outputs]
  }
}

# The condition as the timer holds it, every port's driver, slew and load from its own copy
# of the constraints, so that the comparison can hold both sessions to the same one
proc port_condition {path} {
  write_sdc -digits 4 $path
  set stream [open $path]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream

  set settings {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    set command [lindex [split $line] 0]
    if {$command ni {set_driving_cell set_input_transition set_drive set_load set_fanout_load}} {
      continue
    }
    if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> setting port]} {
      error "model timing: unread port setting: $line"
    }
    dict lappend settings $port $setting
  }

  set data [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set clocks [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $data} continue
    set name
  }]
  set groups {}
  foreach {kind ports} [list inputs [all_inputs] outputs [all_outputs]] {
    set counts {}
    foreach port $ports {
      set name [get_full_name $port]
      set setting "no driving cell or transition"
      if {[dict exists $settings $name]} {
        set setting [join [lsort [dict get $settings $name]] " and "]
      }
      dict incr counts $setting
    }
    set among [expr {$kind eq "inputs" && [llength $clocks] ? " ([join $clocks {, }] among them)" : ""}]
    lappend groups "$kind [llength $ports]$among: [join [lmap {setting count} $counts {string cat $count " " $setting}] {, }]"
  }
  join $groups "; "
}

proc is_port {pin} {
  expr {[llength [get_ports -quiet [get_full_name $pin]]] == 1 &&
        [get_full_name [get_ports [get_full_name $pin]]] eq [get_full_name $pin]}
}

proc clock_name {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} {
    return ""
  }
  get_name $clock
}

# Rows: figure, port, related pin or clock, value in ps. Checks at an input give the
# worst slack for each clock and kind of check, arcs the arrival at the far port.
proc measure {delays tsv_path condition description} {
  set input_clocks {}
  set output_clocks {}
  foreach delay $delays {
    lassign $delay command port clock
    if {$command eq "set_input_delay"} {
      dict lappend input_clocks $port $clock
    } else {
      dict lappend output_clocks $port $clock
    }
  }

  # An input without a port delay, such as an asynchronous reset, is timed only where an
  # exception from it gives a path delay.
  set rows {}
  set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  foreach port $inputs {
    foreach side {max min} {
      foreach path [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[is_port $endpoint]} {
          dict set rows [list delay_$side [get_full_name $endpoint] $port] [get_property $path arrival]
          continue
        }
        set kind [$path check_role]
        if {[$path is_path_delay]} {
          set kind [dict get {max max_delay min min_delay} $side]
        }
        set key [list $kind $port [clock_name $path]]
        set slack [get_property $path slack]
        if {![dict exists $rows $key] || $slack < [dict get $rows $key]} {
          dict set rows $key $slack
        }
      }
    }
  }

  # Clock to output with every input unclocked, so that only register launches are left
  dict for {port clocks} $input_clocks {
    foreach clock $clocks {
      unset_input_delay -clock $clock [get_ports $port]
    }
  }
  dict for {port clocks} $output_clocks {
    foreach clock $clocks {
      foreach side {max min} {
        foreach path [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side] {
          dict set rows [list output_$side $port $clock] [get_property $path arrival]
        }
      }
    }
  }
  dict for {port clocks} $input_clocks {
    foreach clock $clocks {
      set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
  }

  # Least delays through the block, also where the constraints cut their hold check or the
  # input has no port delay of its own
  set first_clock [get_name [lindex [all_clocks] 0]]
  foreach port $inputs {
    if {![dict exists $input_clocks $port]} {
      set_input_delay 0 -clock $first_clock [get_ports $port]
    }
  }
  unset_path_exceptions -hold -from [all_inputs]
  foreach port $inputs {
    foreach path [find_timing_paths -from [get_ports $port] -to [all_outputs] -path_delay min \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      dict set rows [list delay_min [get_full_name [get_property $path endpoint]] $port] [get_property $path arrival]
    }
  }

  # Insertion delay of each clock, least and most, both edges. The model states it without
  # the derates, which the chip applies itself, and so is the layout's read here.
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
  }
  with_output_to_variable latencies {report_clock_latency -include_internal_latency -digits 3}
  set clock ""
  set edge ""
  foreach line [split $latencies \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      dict set rows [list insertion_min_$edge $clock $clock] $early
      dict set rows [list insertion_max_$edge $clock $clock] $late
    }
  }

  set tsv [open $tsv_path w]
  puts $tsv "# condition $condition: $description"
  puts $tsv [join {figure port related value_ps} \t]
  dict for {key value} $rows {
    puts $tsv [join [concat $key [format %.3f $value]] \t]
  }
  close $tsv
  puts "model timing: [dict size $rows] figures in $tsv_path"
}

# Libraries of the corner; the model alone in the wrapper session
foreach file $::env(MODEL_LIBS) {
  read_liberty $file
}

if {$side eq "layout"} {
  read_verilog $::env(MODEL_NETLIST)
  link_design $level
  foreach file $::env(MODEL_SPEF) {
    read_spef $file
  }
  report_parasitic_annotation

  # A case analysis on scan_en reaches the partitions' scan_en pins, as it should, and the
  # timer warns of that for every partition model (STA-3793).
  suppress_message STA 3793
  set ::clock_tree_built 1
  without_warnings $::env(MODEL_SDC) {
    foreach file $::env(MODEL_SDC) {
      read_sdc $file
    }
  }
  set_propagated_clock [all_clocks]

  lassign [written_constraints $out_dir/layout_written.sdc] delays port_commands

  # The wrapper: one instance of the model, every port straight through
  set directions {}
  set bits {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $port direction]
    dict lappend bits $name {*}$bit
  }
  set wrapper [open $out_dir/wrapper.v w]
  puts $wrapper "module ${level}_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[llength [dict get $bits $name]]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  $level u_model ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  set sdc [open $out_dir/wrapper.sdc w]
  puts $sdc [join $port_commands \n]
  foreach delay $delays {
    lassign $delay command port clock
    puts $sdc "$command 0 -clock $clock -add_delay \[get_ports {$port}\]"
  }
  close $sdc
  zero_port_delays $delays

  # The constraints have run the timer for their reference pins already, and a driver or
  # load set after that is timed wrongly until the SPEF is read again.
  apply_condition
  set description [port_condition $out_dir/layout_condition.sdc]
  foreach file $::env(MODEL_SPEF) {
    read_spef $file
  }
  report_parasitic_annotation
} else {
  read_verilog $out_dir/wrapper.v
  link_design ${level}_wrapper
  set ports [concat [all_inputs] [all_outputs]]
  set linked [lmap port $ports {get_nets -quiet -of_objects [get_pins -quiet u_model/[get_full_name $port]]}]
  if {[llength [get_pins u_model/*]] != [llength $ports] || "" in $linked} {
    error "model timing: the model's pins and the wrapper's ports differ"
  }
  without_warnings wrapper.sdc {
    read_sdc $out_dir/wrapper.sdc
  }
  set delays [lindex [written_constraints $out_dir/model_written.sdc] 0]
  apply_condition
  set description [port_condition $out_dir/model_condition.sdc]
}

puts "model timing: condition $condition, $description"
measure $delays $::env(MODEL_TSV) $condition $description
