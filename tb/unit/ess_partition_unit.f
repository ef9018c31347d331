tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
rtl/ess_clock_gate.sv
rtl/ess_sram_128x64.sv
rtl/ess_fifo.sv
rtl/ess_lane.sv
rtl/ess_addr_crossbar.sv
rtl/ess_read_crossbar.sv
rtl/ess_table_port.sv
rtl/ess_block_assembly.sv
rtl/ess_partition.sv
tb/unit/ess_partition_unit_tb.sv
