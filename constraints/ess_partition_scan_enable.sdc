# ess_partition, scan_en between shift and capture (ps), read after the functional set

# Both sign-off modes hold scan_en constant, so its change is timed only here. The scan
# protocol gives the change two cycles from the top's pin (ess_top_scan_enable.sdc). The
# partition keeps one clk_core cycle of them for its own enable tree, counted from the mean
# arrival at its registers like every port budget, and its hold is checked from the same
# edge. The other cycle is the spine's.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival clk_core] [get_ports scan_en]
