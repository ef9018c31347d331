# Speed grade 1200: clk_core at 1.2 GHz, the settings that the constraints of both levels read (ps)

# Core clock
set core_period 833
set core_setup_uncertainty 25

# Outside budgets at the top's functional pins on clk_core
set payload_outside 375
set fec_outside 417
set core_scan_outside 417

# Partition ports: 65% of the period (541 ps) where the spine of release 1.3 used less, and
# its measured share plus 30 ps where it used more (the first set), then the scan ports
# revised once from flat timing at the grade (partition port budgets, "Speed grade 1200")
set budget_dispatch 575
set budget_credit_return 541
set budget_result 541
set budget_result_hold 575
set budget_table_in 541
set budget_table_out 541
set budget_status_idle 541
set budget_reset 541
set budget_test_mode 541
set budget_scan_in 605
set budget_scan_out 625

# Scan ports in the shift mode, out of its 10 ns (revised from flat timing at the grade)
set budget_shift_scan_in 3190
set budget_shift_scan_out 3205
