# ess_top, scan shift mode (ps, fF)

# Shift clocks on both clock ports, still from separate tester channels
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 300 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Clock edges at every pin of both trees, at every corner (derived in the plan)
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM inside the partitions has a typical view only (flat runs only)
if {[llength [get_lib_cells -quiet */fakeram7_128x64]] > 0} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

# Shift: every scan flop loads its scan input, the clock gates are open and the tester
# drives the resets through the synchronizer bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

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

# Ports: 3 ns of the shift period outside, each against the clock of its registers
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[35]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[35]}]
set core_chains {}
for {set i 0} {$i < 35} {incr i} { lappend core_chains $i }
set core_inputs [get_ports [concat {payload_valid payload_data[*] fec_ready} [lmap i $core_chains { string cat scan_in\[ $i \] }]]]
set core_outputs [get_ports [concat {payload_ready fec_valid fec_data[*]} [lmap i $core_chains { string cat scan_out\[ $i \] }]]]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# payload_ready and fec_valid fall with rst_core_n through the pin gates, which the
# functional mode bounds to one core period with their output delays inside. Under the
# 3 ns shift budget that bound cannot hold, and the tester keeps rst_core_n steady through
# every load and unload, so in shift these two paths are not timed.
set_false_path -from [get_ports rst_core_n] -to [get_ports {payload_ready fec_valid}]
