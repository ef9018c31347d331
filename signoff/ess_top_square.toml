include = "signoff/ess_top_square.limits.toml"
design = "design_square.json"
patience = 3

[files]
synth = "build/square/top/synth/ess_top.v"
def = "build/square/top/final.def"
gds = "build/square/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/outline_square.sdc", "constraints/ess_top_func.sdc", "constraints/ess_top_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/outline_square.sdc", "constraints/ess_top_shift.sdc", "constraints/ess_top_crossings.sdc"]

[[macro]]
name = "ess_partition"
lef = "build/square/partition/views/ess_partition.lef"
gds = "build/square/partition/final.gds"
lib = { slow = "build/square/partition/views/ess_partition_ss.lib", typical = "build/square/partition/views/ess_partition_tt.lib", fast = "build/square/partition/views/ess_partition_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave serves single transfers and needs only htrans[1] to tell an active transfer from IDLE or BUSY; burst kind and protection carry nothing for a register block"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains on scan bits 35:32 are stitched by location after placement and again by clock leaf after the tree, so the RTL and the synthesized netlist tie those scan outputs low and leave the scan inputs unread"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.enable_q", "u_ahb_slave.clear_bad_q", "u_ahb_slave.request_q", "u_table_bridge.acknowledge_q", "u_core_status.table_ready_q", "u_dispatcher.bad_q"]
reason = "ENABLE and CLEAR_BAD into clk_core, the table request into clk_core and its acknowledge back, table_ready and the sticky bad-index bit into clk_fabric, each through a two-register synchronizer (ess_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2", "u_core_reset_fabric_sync.sync_stage1", "u_core_reset_fabric_sync.sync_stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-register synchronizer in clk_core, and reaches clk_fabric through a second one"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.sync_stage1", "u_fabric_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through a two-register synchronizer in clk_fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_operation_q", "u_ahb_slave.table_partition_q", "u_ahb_slave.table_address_q", "u_ahb_slave.request_data_q"]
reason = "the held table request: operation, partition, address and data stand still from before the request rises until after the acknowledge is seen, and the core captures them in the cycle its synchronized copy of the request is first high"

[[crossing]]
scheme = "qualified"
from = ["u_table_bridge.read_word_q"]
reason = "the held read word stands still from before the acknowledge rises until the core captures the next table request, and the fabric samples it at the edge at which its synchronized acknowledge is high and at the edge after, which ends the read"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_spine_reset.head_n_q", "u_spine_reset.row_n_q", "u_spine_reset.unit_q", "u_payload_buffer.ready_q", "u_payload_buffer.started_q", "u_payload_buffer.main_valid_q", "u_payload_buffer.skid_valid_q", "u_ahb_slave.core_reset_delayed_q"]
modes = ["func"]
reason = "the assertion of the core reset reaches these registers through the clear of its synchronizers, as the reset scheme intends: they take the reset at the following edges and hold it for the 36-cycle minimum reset, and the release comes only through the synchronizers"
