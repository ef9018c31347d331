# Speed grade 900: clk_core at 900 MHz, the settings that the constraints of both levels read (ps)

# Core clock
set core_period 1111
set core_setup_uncertainty 33.3

# Outside budgets at the top's functional pins on clk_core
set payload_outside 500
set fec_outside 555
set core_scan_outside 555

# Partition ports: the spine's share of the period at each port class, one set for all
# eight places (partition port budgets, first set of 65% and its revision at the scan ports)
set budget_dispatch 722
set budget_credit_return 722
set budget_result 722
set budget_result_hold 722
set budget_table_in 722
set budget_table_out 722
set budget_status_idle 722
set budget_reset 722
set budget_test_mode 722
set budget_scan_in 725
set budget_scan_out 755

# Scan ports in the shift mode, out of its 10 ns (revised from flat timing)
set budget_shift_scan_in 3170
set budget_shift_scan_out 3200
