# Setup, hold and clock to output at the top's payload, FEC and AHB pins, timed flat on
# both levels' extracted wires at one corner, as a timing model states them
source flow/common/checks.tcl
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Libraries of the corner
set process [dict get {slow SS typical TT fast FF} $::env(PORT_CORNER)]
foreach flavour {LVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib

# Both netlists, each partition instance with the partition's own wires under its path
foreach name {PARTITION_NETLIST TOP_NETLIST TOP_SPEF PARTITION_SPEF PORT_SDC} {
  if {![file readable $::env($name)]} {
    error "port timing: $name '$::env($name)' is missing"
  }
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ess_top
read_spef $::env(TOP_SPEF)
foreach partition [lsort [lmap cell [get_cells u_partition_*] {get_full_name $cell}]] {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
report_parasitic_annotation

# The constraints that the models were written from
set ::clock_tree_built 1
without_warnings $::env(PORT_SDC) {
  read_sdc $::env(PORT_SDC)
}
set_propagated_clock [all_clocks]

# A timing model gives each check and arc from the clock edge at the clock pin, without the
# clock's uncertainty, so each port here gets a delay of 0 from its clock's edge and the
# uncertainty is taken off. The slack then reads as the port's own figure.
set interfaces {
  payload clk_core {payload_valid payload_data[*] payload_ready}
  fec clk_core {fec_ready fec_valid fec_data[*]}
  ahb clk_fabric {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hreadyout hresp hrdata[*]}
}
set_clock_uncertainty 0 [all_clocks]
foreach {interface clock patterns} $interfaces {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# One row a port bit: interface, port, direction, clock, period, setup and hold slack in ps.
# An input that nothing reads (hburst, hprot, htrans[0]) has empty slack fields.
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  format %.2f $value
}

set tsv [open $::env(PORT_TSV) w]
puts $tsv [join {interface port direction clock period_ps setup_slack_ps hold_slack_ps} \t]
foreach {interface clock patterns} $interfaces {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $patterns] {
    puts $tsv [join [list $interface [get_full_name $port] [get_property $port direction] $clock $period \
      [slack $port max] [slack $port min]] \t]
  }
}
close $tsv
puts "port timing: $::env(PORT_TSV)"

# Least delays that the model also holds: from input to output pins through the block, and
# each clock's insertion delay at the registers, both edges. Every pin's delay is set to 0
# against clk_core here, replacing the one above (STA-9738), and the hold exceptions from
# the inputs are taken back, so that the reset's way to payload_ready and fec_valid, which
# has no hold check, is timed too.
if {[info exists ::env(PORT_ARC_TSV)]} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  suppress_message STA 9738
  set_input_delay 0 -clock clk_core $inputs
  set_output_delay 0 -clock clk_core $outputs
  unset_path_exceptions -hold -from $inputs

  set tsv [open $::env(PORT_ARC_TSV) w]
  puts $tsv [join {pin related_pin figure delay_ps} \t]
  foreach input $inputs {
    foreach path [find_timing_paths -from $input -to $outputs -path_delay min \
                    -group_path_count [llength $outputs] -endpoint_path_count 1] {
      puts $tsv [join [list [get_full_name [get_property $path endpoint]] [get_full_name $input] delay_min \
        [format %.2f [get_property $path arrival]]] \t]
    }
  }

  with_output_to_variable latencies {report_clock_latency -digits 3}
  set clock ""
  set edge ""
  set found 0
  foreach line [split $latencies \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      puts $tsv [join [list $clock "" clock_tree_min_$edge [format %.2f $early]] \t]
      incr found
    }
  }
  if {$found != 2 * [llength [all_clocks]]} {
    error "port timing: $found clock latencies read for [llength [all_clocks]] clocks"
  }
  close $tsv
  puts "port timing: $::env(PORT_ARC_TSV)"
}
