tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
rtl/ess_sync.sv
rtl/ess_reset_sync.sv
rtl/ess_spine_reset.sv
rtl/ess_ahb_slave.sv
rtl/ess_table_bridge.sv
rtl/ess_payload_buffer.sv
rtl/ess_gearbox.sv
rtl/ess_dispatcher.sv
rtl/ess_spine_station.sv
rtl/ess_fifo.sv
rtl/ess_collector.sv
rtl/ess_fec_buffer.sv
rtl/ess_core_status.sv
rtl/ess_clock_gate.sv
rtl/ess_sram_128x64.sv
rtl/ess_lane.sv
rtl/ess_addr_crossbar.sv
rtl/ess_read_crossbar.sv
rtl/ess_table_port.sv
rtl/ess_block_assembly.sv
rtl/ess_partition.sv
rtl/ess_top.sv
tb/unit/ess_top_smoke_tb.sv
