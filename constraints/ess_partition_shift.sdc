# ess_partition, scan shift mode (ps, fF), read after the speed grade's settings

# Shift clock on the core clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock edges at every pin of the tree, at every corner (derived in the plan)
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Shift: every scan flop loads its scan input, and the clock gates are open. The scan flops'
# own enables hold 1 and the clock gates' test enables stay free: with the kit's Liberty,
# OpenSTA passes no rising edge through ICGx1 once its SE is a constant 1, and an open gate
# passes the clock either way. The spare flops' enables are tied low.
set scan_enables {}
foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
  if {![string match spare_* [get_full_name $flop]]} {
    foreach pin [get_pins -of_objects $flop] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend scan_enables $pin
      }
    }
  }
}
set_case_analysis 1 $scan_enables

# Boundary: the spine's drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Ports: 3 ns of the 10 ns shift period outside, as for the top's own ports
set inputs [get_ports {rst_core_n dispatch_valid dispatch_index[*] result_hold table_write table_read table_address[*] table_write_data[*] test_mode}]
set outputs [get_ports {credit_return result_valid result_data[*] table_read_valid table_read_data[*] status_idle}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan_en reaches only the clock gates' test enables here, and holds still through shift
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Scan ports, behind the top's scan pins and their 3 ns: the spine's share also holds the
# wire down the spine (the grade's revised budget from flat timing)
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $budget_shift_scan_in $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget_shift_scan_out $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
