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
