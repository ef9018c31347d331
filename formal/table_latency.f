ess_reset_sync.sv
ess_spine_reset.sv
ess_sync.sv
ess_table_bridge.sv
ess_spine_station.sv
ess_collector.sv
ess_fifo.sv
ess_partition.sv
ess_lane.sv
ess_addr_crossbar.sv
ess_read_crossbar.sv
ess_table_port.sv
ess_block_assembly.sv
ess_sram_128x64.sv
ess_clock_gate.sv
ICGx1_ASAP7_75t_L.sv
ess_table_latency.sv
