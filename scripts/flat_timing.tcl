# Flat timing of the top and its eight partitions, one mode and corner a session
source flow/common/checks.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set context $::env(FLAT_CONTEXT)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Every input must be there (scripts/timing_session.tcl)
source scripts/timing_session.tcl
proc input {name} {
  session_input "flat timing" $name
}
read_corner_libraries $platform_dir $corner

# The settings of the speed grade, and of the outline where it has its own budget set, open
# every set of constraints, which read them as variables
set settings_sdc $::env(FLAT_SETTINGS_SDC)
if {![llength $settings_sdc]} {
  error "flat timing: FLAT_SETTINGS_SDC names no settings file"
}
foreach file $settings_sdc {
  if {![file readable $file]} {
    error "flat timing: settings file '$file' is missing"
  }
}

# Netlists and parasitics. Each partition instance takes the partition's own SPEF under
# its path, so all eight carry the same wires inside and the top's own outside. The
# partition alone, under its own constraints, gives the inside share of each port's slack.
read_verilog [input PARTITION_NETLIST]
if {$context eq "alone"} {
  link_design ess_partition
  read_spef [input PARTITION_SPEF]
  set sdc_files [list {*}$settings_sdc constraints/ess_partition_$mode.sdc]
  set partitions {}
} else {
  read_verilog [input TOP_NETLIST]
  link_design -hier ess_top
  set partitions [lsort [lmap cell [get_cells u_partition_*] {get_full_name $cell}]]
  if {[llength $partitions] != 8} {
    error "flat timing: [llength $partitions] partition instances, expected 8"
  }
  set top_spef [input TOP_SPEF]
  if {$top_spef ne ""} {
    read_spef $top_spef
  } else {
    # The top's nets then have no wires, and the port nets only their partition half,
    # which the timer reports when it first times them.
    puts "flat timing: no parasitics for the top's own nets"
    suppress_message STA 3192
    suppress_message STA 3366
  }
  foreach partition $partitions {
    read_spef -path $partition [input PARTITION_SPEF]
  }
  set sdc_files [list {*}$settings_sdc constraints/ess_top_$mode.sdc constraints/ess_top_crossings.sdc]

  # The top's own ports count from the registers that the top alone picks at this mode and
  # corner (scripts/top_reference.tcl), which the constraints take from ess_top_reference.
  # Picked here, among the partitions' registers too, the mean would move into them.
  read_reference_table "flat timing" [input FLAT_REFERENCE]

  # scan_en between shift and capture, which neither mode times, on request
  if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    lappend sdc_files {*}$::env(FLAT_EXTRA_SDC)
  }
}
report_parasitic_annotation

# Constraints of the mode, with the port budgets from the mean arrival on the built tree.
# The design is first timed here, so a net that lacks parasitics also stops the run.
set ::clock_tree_built 1
foreach file $sdc_files {
  without_warnings $file {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]

# One row a port bit: mode, corner, place, port, direction, setup and hold slack in ps.
# An untimed port (scan ports in the functional mode) has empty slack fields.
proc slack {object side} {
  set value [get_property $object slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  format %.1f $value
}

set tsv [open $::env(FLAT_TSV) w]
puts $tsv [join {mode corner place port direction setup_ps hold_ps} \t]
set partition_ports {dispatch_* credit_return result_* table_* status_idle rst_core_n scan_in* scan_out*}
if {$context eq "alone"} {
  foreach port [get_ports $partition_ports] {
    puts $tsv [join [list $mode $corner alone [get_full_name $port] [get_property $port direction] \
      [slack $port max] [slack $port min]] \t]
  }
} else {
  foreach partition $partitions {
    foreach pin [get_pins [lmap pattern $partition_ports {string cat $partition/ $pattern}]] {
      set port [string range [get_full_name $pin] [string length $partition/] end]
      puts $tsv [join [list $mode $corner $partition $port [get_property $pin direction] \
        [slack $pin max] [slack $pin min]] \t]
    }
  }
  set top_ports {payload_* fec_* hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}
  if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    lappend top_ports scan_en
  }
  foreach port [get_ports $top_ports] {
    puts $tsv [join [list $mode $corner top [get_full_name $port] [get_property $port direction] \
      [slack $port max] [slack $port min]] \t]
  }
}
close $tsv

# Clock arrivals on both sides of the partition ports, for the port skew check
if {$context ne "alone" && [info exists ::env(FLAT_CLOCK_TSV)]} {
  source scripts/port_arrivals.tcl
}

if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  report_checks -from [get_ports scan_en] -path_delay max -digits 1
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts "flat timing: $::env(FLAT_TSV)"
