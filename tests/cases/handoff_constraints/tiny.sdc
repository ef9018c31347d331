# Constraints of the small case, written as the checkout writes its own (ps, fF)
create_clock -name clk -period $tiny_period [get_ports clk]
set_clock_uncertainty -setup 12 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $tiny_outside [get_ports din]
set_input_delay {*}$outside -min 0 [get_ports din]
set_output_delay {*}$outside -max $tiny_outside [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]
