# ess_top, scan enable between shift and capture (ps); read after the functional set and the crossings

# Both sign-off modes hold scan_en constant, so its changes are timed only here. The tester
# changes scan_en no sooner than one cycle after the last active edge of the phase that it
# ends, and holds it for two cycles of each clock before the first edge of the next phase.
# The enable crosses the whole die into the partitions' own enable trees, so it gets those
# two cycles as a multicycle from an edge at the registers, and no hold check, since the
# one-cycle wait after the last edge stands for it.
unset_case_analysis [get_ports scan_en]

# Both reference registers are found (ess_top_outside, from the functional set) before scan_en
# has a delay. Each at_mean_arrival times the whole design, and once such a search has met a
# pair of clocks without a common period (833 and 2,222 ps), OpenSTA repeats Warning 1010 at
# every path report of the session, even after the pair is cut below.
set core_reference [ess_top_outside clk_core]
set fabric_reference [ess_top_outside clk_fabric]
set_input_delay 0 {*}$core_reference -add_delay [get_ports scan_en]
set_input_delay 0 {*}$fabric_reference -add_delay [get_ports scan_en]
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Each delay above is the tester's timing against one clock, and it must reach only that
# clock's registers: the core flops and the partitions' enable trees from clk_core, the
# fabric chain's flops in the AHB slave from clk_fabric. The clocks have no phase relation
# and the tester holds scan_en for two cycles of each one on its own, so a change launched
# by one clock and captured by the other is no path of the hardware.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fabric]
set_false_path -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_core]
