# ess_partition, functional mode (ps, fF), read after the speed grade's settings

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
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

# Spine interface: the spine keeps the grade's share of the period at each port class, the
# same in every placement of the partition. At 900 MHz that is 65% (722 ps) but at the scan
# ports, which run straight from the top's scan pins, so the spine's share there also holds
# those pins' outside delay and the wire down the spine.
foreach {ports budget} [list \
    {rst_core_n} $budget_reset \
    {dispatch_valid dispatch_index[*]} $budget_dispatch \
    {result_hold} $budget_result_hold \
    {table_write table_read table_address[*] table_write_data[*]} $budget_table_in \
    {test_mode} $budget_test_mode \
    {scan_in[*]} $budget_scan_in] {
  set_input_delay {*}$outside -max $budget [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}
foreach {ports budget} [list \
    {credit_return} $budget_credit_return \
    {result_valid result_data[*]} $budget_result \
    {table_read_valid table_read_data[*]} $budget_table_out \
    {status_idle} $budget_status_idle \
    {scan_out[*]} $budget_scan_out] {
  set_output_delay {*}$outside -max $budget [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}
