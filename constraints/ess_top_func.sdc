# ess_top, functional mode (ps, fF), read after the speed grade's settings

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock, asynchronous to the core clock (see ess_top_crossings.sdc)
create_clock -name clk_fabric -period 2222 [get_ports clk_fabric]
set_clock_uncertainty -setup 66.7 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Clock edges at every pin of both trees, at every corner (derived in the plan)
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM inside the partitions has a typical view only, so in a flat run its delays take
# twice the derate of the cells. With the partitions as macros there is no SRAM to derate.
if {[llength [get_lib_cells -quiet */fakeram7_128x64]] > 0} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

# Test controls held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The crossings' exceptions come before the budgets' searches. A search that meets the paths
# between the two clocks without them finds no common period at 1.2 GHz (833 and 2,222 ps),
# and the timer then repeats Warning 1010 at every path report of the session. (Synthesis
# reads the files joined into one, the crossings after this; they are read there.)
set crossings_sdc [file join [file dirname [info script]] ess_top_crossings.sdc]
if {[file exists $crossings_sdc]} {
  source $crossings_sdc
}

# Budgets count from the clock arrival at the top's own registers: at_mean_arrival picks the
# register nearest their mean. Timed flat, the partitions' registers are in the session too
# and move the mean, so the flat check names the register that the top alone picks, at the
# same mode and corner, in ess_top_reference(CLOCK), and the budgets count from that one.
source /opt/signoff/sdc.tcl
proc ess_top_outside {clock} {
  if {[info exists ::ess_top_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::ess_top_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}
set core_outside [ess_top_outside clk_core]
set fabric_outside [ess_top_outside clk_fabric]

# Payload interface (framer)
set payload_inputs [get_ports {payload_valid payload_data[*]}]
set_input_delay {*}$core_outside -max $payload_outside $payload_inputs
set_input_delay {*}$core_outside -min 0 $payload_inputs
set_output_delay {*}$core_outside -max $payload_outside [get_ports payload_ready]
set_output_delay {*}$core_outside -min 0 [get_ports payload_ready]

# FEC interface
set_input_delay {*}$core_outside -max $fec_outside [get_ports fec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fec_ready]
set fec_outputs [get_ports {fec_valid fec_data[*]}]
set_output_delay {*}$core_outside -max $fec_outside $fec_outputs
set_output_delay {*}$core_outside -min 0 $fec_outputs

# AHB-Lite slave, 1.1 ns outside
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chains: bits 31:0 pass through the partitions and 34:32 are the top's own core
# chains, all on clk_core; bit 35 is the fabric chain, whose 555 ps stay at either grade
set core_chains {}
for {set i 0} {$i < 35} {incr i} { lappend core_chains $i }
set core_scan_inputs [get_ports [lmap i $core_chains { string cat scan_in\[ $i \] }]]
set core_scan_outputs [get_ports [lmap i $core_chains { string cat scan_out\[ $i \] }]]
set_input_delay {*}$core_outside -max $core_scan_outside $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_outside $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 555 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_outside -max 555 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[35]}]
