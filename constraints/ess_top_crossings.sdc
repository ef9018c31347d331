# ess_top, clock-domain crossings and asynchronous resets, read after either mode and the
# speed grade's settings (ps)

# Read once: the functional set reads it ahead of its budgets, and every list of files
# names it after either mode.
if {![info exists ess_top_crossings_read]} {
set ess_top_crossings_read 1
# Resets: the pins assert asynchronously into the reset synchronizers and through them
# into every register of their domain; release is retimed by the synchronizers. Bound
# the assertion to one core period and drop its hold check, since it has no clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# payload_ready and fec_valid fall with the asserted core reset beside their pins, through
# the synchronizer's clear and the pin gate. Their output delays count inside this bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {payload_ready fec_valid}]

# Two-register synchronizers (ENABLE and CLEAR_BAD, the table request and acknowledge,
# table_ready and BAD_INDEX): the first stage may go metastable and the second retimes it,
# so each crossing bit gets one core period and no hold check.
set sync_inputs [get_pins *sync.sync_stage1*/D]
set_max_delay $core_period -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Held table request: operation, address, partition and data stand still from before the
# request rises until after the acknowledge is seen, and the core captures them only once
# its synchronized copy of the request is high.
set held_request [get_cells {u_ahb_slave.request_operation_q* u_ahb_slave.table_address_q* u_ahb_slave.table_partition_q* u_ahb_slave.request_data_q*}]
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
set_false_path -hold -from $held_request -to [get_clocks clk_core]

# Held read word: it stands still from before the acknowledge rises until the core captures
# the next table request, and the fabric samples it at the edge at which its synchronized
# acknowledge is high and at the edge after, which ends the read.
set held_read [get_cells u_table_bridge.read_word_q*]
set_max_delay $core_period -ignore_clock_latency -from $held_read -to [get_clocks clk_fabric]
set_false_path -hold -from $held_read -to [get_clocks clk_fabric]
}
