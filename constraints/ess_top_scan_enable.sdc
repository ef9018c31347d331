# ess_top, scan enable between shift and capture (ps); read after the functional set

# Both sign-off modes hold scan_en constant, so its changes are timed only here. The tester
# changes scan_en no sooner than one cycle after the last active edge of the phase that it
# ends, and holds it for two cycles of each clock before the first edge of the next phase. The enable crosses the whole die into the
# partitions' own enable trees, so it gets those two cycles as a multicycle from an edge at
# the registers, and no hold check, since the one-cycle wait after the last edge stands for it.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival clk_core] -add_delay [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival clk_fabric] -add_delay [get_ports scan_en]
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
