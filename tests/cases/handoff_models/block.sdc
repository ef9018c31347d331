# Small block for the model comparison's tests (ps, fF)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 5 [all_outputs]

set_input_delay 300 -clock clk [get_ports din]
set_output_delay 300 -clock clk [get_ports {dout dready}]

# The reset reaches dready through a gate beside the pin
set_max_delay 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
