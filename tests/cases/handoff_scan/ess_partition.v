// Partition netlist of four short chains, written as the router writes a routed netlist
module ess_partition (clk_core,
    rst_core_n,
    dispatch_valid,
    dispatch_index,
    credit_return,
    result_valid,
    result_data,
    result_hold,
    table_write,
    table_read,
    table_address,
    table_write_data,
    table_read_valid,
    table_read_data,
    status_idle,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input dispatch_valid;
 input [47:0] dispatch_index;
 output credit_return;
 output result_valid;
 output [63:0] result_data;
 input result_hold;
 input table_write;
 input table_read;
 input [9:0] table_address;
 input [63:0] table_write_data;
 output table_read_valid;
 output [63:0] table_read_data;
 output status_idle;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_root;
 wire clk_gated;
 wire clknet_leaf_0;
 wire clknet_leaf_1;
 wire gate_enable;
 wire zero;
 wire shift_0;
 wire shift_1;
 wire in_0;
 wire in_1;
 wire in_2;
 wire in_2_inverted;
 wire in_3;
 wire link_0_1;
 wire link_0_2;
 wire link_0_3;
 wire link_1_1;
 wire link_1_2;
 wire link_1_2_inverted;
 wire link_1_3;
 wire link_1_4;
 wire link_2_1;
 wire link_2_2;
 wire link_3_1;
 wire link_3_2;
 wire link_3_2_held;
 wire link_3_3;
 wire link_3_4;
 wire link_3_5;
 wire out_3_inverted;

 // Clock tree with the root gate, and scan_en to every SE
 BUFx4_ASAP7_75t_L clkbuf_root (.A(clk_core),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L u_root_gate (.CLK(clk_root),
    .ENA(gate_enable),
    .SE(shift_0),
    .GCLK(clk_gated));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0 (.A(clk_gated),
    .Y(clknet_leaf_0));
 BUFx4_ASAP7_75t_L clkbuf_leaf_1 (.A(clk_gated),
    .Y(clknet_leaf_1));
 BUFx2_ASAP7_75t_L scan_en_buffer_0 (.A(scan_en),
    .Y(shift_0));
 BUFx2_ASAP7_75t_L scan_en_buffer_1 (.A(shift_0),
    .Y(shift_1));
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
 TIELOx1_ASAP7_75t_L tie_enable (.L(gate_enable));

 // Chain 0: plain links
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(in_0));
 SDFHx1_ASAP7_75t_L \u_core.state_q[0]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(link_0_1),
    .D(zero),
    .SE(shift_0),
    .SI(in_0));
 SDFHx1_ASAP7_75t_L \u_core.state_q[1]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(link_0_2),
    .D(zero),
    .SE(shift_0),
    .SI(link_0_1));
 SDFHx1_ASAP7_75t_L \u_core.state_q[2]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(link_0_3),
    .D(zero),
    .SE(shift_0),
    .SI(link_0_2));
 BUFx2_ASAP7_75t_L output0 (.A(link_0_3),
    .Y(scan_out[0]));

 // Chain 1: one link through a single inverter
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[1]),
    .Y(in_1));
 SDFHx1_ASAP7_75t_L \u_core.count_q[0]$_DFFE_PP_  (.CLK(clknet_leaf_0),
    .QN(link_1_1),
    .D(zero),
    .SE(shift_1),
    .SI(in_1));
 SDFHx1_ASAP7_75t_L \u_core.count_q[1]$_DFFE_PP_  (.CLK(clknet_leaf_0),
    .QN(link_1_2),
    .D(zero),
    .SE(shift_1),
    .SI(link_1_1));
 INVx1_ASAP7_75t_L scan_inverter (.A(link_1_2),
    .Y(link_1_2_inverted));
 SDFHx1_ASAP7_75t_L \u_core.count_q[2]$_DFFE_PP_  (.CLK(clknet_leaf_1),
    .QN(link_1_3),
    .D(zero),
    .SE(shift_1),
    .SI(link_1_2_inverted));
 SDFHx2_ASAP7_75t_L \u_core.count_q[3]$_DFFE_PP_  (.CLK(clknet_leaf_1),
    .QN(link_1_4),
    .D(zero),
    .SE(shift_1),
    .SI(link_1_3));
 BUFx2_ASAP7_75t_L output1 (.A(link_1_4),
    .Y(scan_out[1]));

 // Chain 2: a pair of inverters at scan-in
 INVx1_ASAP7_75t_L input2 (.A(scan_in[2]),
    .Y(in_2_inverted));
 INVx1_ASAP7_75t_L input2_inverter (.A(in_2_inverted),
    .Y(in_2));
 SDFHx1_ASAP7_75t_L valid_q (.CLK(clknet_leaf_1),
    .QN(link_2_1),
    .D(zero),
    .SE(shift_0),
    .SI(in_2));
 SDFHx1_ASAP7_75t_L \u_core.hold_q$_DFF_P_  (.CLK(clknet_leaf_1),
    .QN(link_2_2),
    .D(zero),
    .SE(shift_0),
    .SI(link_2_1));
 BUFx2_ASAP7_75t_L output2 (.A(link_2_2),
    .Y(scan_out[2]));

 // Chain 3: a hold buffer on a link and an inverter at scan-out
 BUFx2_ASAP7_75t_L input3 (.A(scan_in[3]),
    .Y(in_3));
 SDFHx1_ASAP7_75t_L \u_lane.index_q[0]$_DFF_P_  (.CLK(clknet_leaf_1),
    .QN(link_3_1),
    .D(zero),
    .SE(shift_1),
    .SI(in_3));
 SDFHx1_ASAP7_75t_L \u_lane.index_q[1]$_DFF_P_  (.CLK(clknet_leaf_1),
    .QN(link_3_2),
    .D(zero),
    .SE(shift_1),
    .SI(link_3_1));
 HB1xp67_ASAP7_75t_L hold1 (.A(link_3_2),
    .Y(link_3_2_held));
 SDFHx1_ASAP7_75t_L \u_lane.index_q[2]$_DFF_P_  (.CLK(clknet_leaf_1),
    .QN(link_3_3),
    .D(zero),
    .SE(shift_1),
    .SI(link_3_2_held));
 SDFHx1_ASAP7_75t_L \u_lane.index_q[3]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(link_3_4),
    .D(zero),
    .SE(shift_1),
    .SI(link_3_3));
 SDFHx1_ASAP7_75t_L \u_lane.index_q[4]$_DFF_P_  (.CLK(clknet_leaf_0),
    .QN(link_3_5),
    .D(zero),
    .SE(shift_1),
    .SI(link_3_4));
 INVx2_ASAP7_75t_L output3 (.A(link_3_5),
    .Y(out_3_inverted));
 BUFx2_ASAP7_75t_L output3_buffer (.A(out_3_inverted),
    .Y(scan_out[3]));

 // Spare flop, on no chain
 SDFHx1_ASAP7_75t_L spare_a0_1 (.CLK(clknet_leaf_0),
    .QN(),
    .D(zero),
    .SE(zero),
    .SI(zero));
endmodule
