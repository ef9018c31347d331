# Block of the model check cases (ps, fF)
create_clock -name clk -period 1000 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_load 10 [all_outputs]
