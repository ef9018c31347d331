# Top-level additions to the shared libraries and settings: the partition's views, the top's
# layers and its constraint files
source $::env(FLOW_DIR)/common/setup.tcl

set partition_master ess_partition
set partition_views {slow PARTITION_LIB_SLOW fast PARTITION_LIB_FAST}
foreach corner $corners {
  read_liberty -corner $corner $::env([dict get $partition_views $corner])
}

rename read_physical_libraries read_cell_libraries
proc read_physical_libraries {} {
  read_cell_libraries
  read_lef $::env(PARTITION_LEF)
}

# Top signals reach M7, which is the only layer free over the partitions.
rename apply_layout_settings apply_cell_settings
proc apply_layout_settings {} {
  apply_cell_settings
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The functional set and the crossings, with scan_en left free as in the partition flow and
# timed from the mean arrival of either clock, whose flops it reaches alike. scan_en holds
# for several cycles between shift and capture, and at the top it crosses the whole die
# into the partitions' own scan enable trees, so here it gets two core cycles and no hold
# check; both sign-off modes hold it constant.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {
    foreach file $::env(FLOW_SDC) {
      read_sdc $file
    }
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 {*}[at_mean_arrival clk_core] -add_delay [get_ports scan_en]
    set_input_delay 0 {*}[at_mean_arrival clk_fabric] -add_delay [get_ports scan_en]
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  } message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }

  # Any warning stops the stage, as in the partition flow, but for STA-3793: the functional
  # mode's case analysis on scan_en reaches the partitions' scan_en pins, as it should.
  set warnings [regexp -all -inline -line {^.*\m(?:WARNING|Warning)\M.*$} $text]
  set warnings [lsearch -all -inline -not $warnings {*STA-3793*}]
  if {[llength $warnings]} {
    error "check: $::env(FLOW_SDC) gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  puts "check: $::env(FLOW_SDC) read with no warning"

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Port pins on the vertical layers M5 and M7, by the constraints and groups that the pin
# stage stores in the database
proc place_top_pins {} {
  place_pins -hor_layers M4 -ver_layers {M5 M7} -exclude left:* -exclude right:* \
    -corner_avoidance 2.0 -min_distance 0.2
}
