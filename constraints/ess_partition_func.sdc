# ess_partition, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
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

# Test controls held off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Boundary: the spine's drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Spine interface: the spine keeps 65% of the period (722 ps) in every placement of the
# partition, which leaves 389 ps inside to the port registers.
set spine_inputs [get_ports {rst_core_n dispatch_valid dispatch_index[*] result_hold table_write table_read table_address[*] table_write_data[*]}]
set spine_outputs [get_ports {credit_return result_valid result_data[*] table_read_valid table_read_data[*] status_idle}]
set_input_delay {*}$outside -max 722 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 722 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Test ports. The scan ports run straight from the top's scan pins, so the spine's share
# holds those pins' outside delay and the wire down the spine, which flat timing showed
# to need 725 ps in and 755 ps out (the revised budget).
set_input_delay {*}$outside -max 722 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 725 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 755 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
