// Top netlist of eight partitions and four short chains of its own, written as the router writes a routed netlist
module ess_top (clk_core,
    clk_fabric,
    rst_core_n,
    rst_fabric_n,
    payload_valid,
    payload_data,
    payload_ready,
    fec_valid,
    fec_data,
    fec_ready,
    hsel,
    haddr,
    htrans,
    hwrite,
    hsize,
    hburst,
    hprot,
    hwdata,
    hready,
    hreadyout,
    hresp,
    hrdata,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_core;
 input clk_fabric;
 input rst_core_n;
 input rst_fabric_n;
 input payload_valid;
 input [127:0] payload_data;
 output payload_ready;
 output fec_valid;
 output [127:0] fec_data;
 input fec_ready;
 input hsel;
 input [11:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [2:0] hburst;
 input [3:0] hprot;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output hresp;
 output [31:0] hrdata;
 input scan_en;
 input test_mode;
 input [35:0] scan_in;
 output [35:0] scan_out;

 wire clknet_core;
 wire clknet_fabric;
 wire shift;
 wire zero;
 wire link_32_1;
 wire link_32_2;
 wire link_33_1;
 wire link_33_2;
 wire link_33_3;
 wire link_34_1;
 wire link_35_1;
 wire link_35_2;
 wire in_0;
 wire out_0;
 wire in_5_inverted;

 // Clocks and scan_en
 BUFx4_ASAP7_75t_L clkbuf_core (.A(clk_core),
    .Y(clknet_core));
 BUFx4_ASAP7_75t_L clkbuf_fabric (.A(clk_fabric),
    .Y(clknet_fabric));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(shift));
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));

 // Partitions, bit 0 buffered on its way in and out, bit 5 inverted on its way in
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(in_0));
 BUFx2_ASAP7_75t_L output0 (.A(out_0),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_L input5 (.A(scan_in[5]),
    .Y(in_5_inverted));
 ess_partition u_partition_0 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[3], scan_in[2], scan_in[1], in_0}),
    .scan_out({scan_out[3], scan_out[2], scan_out[1], out_0}));

 ess_partition u_partition_1 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[7], scan_in[6], in_5_inverted, scan_in[4]}),
    .scan_out({scan_out[7], scan_out[6], scan_out[5], scan_out[4]}));

 ess_partition u_partition_2 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[11], scan_in[10], scan_in[9], scan_in[8]}),
    .scan_out({scan_out[11], scan_out[10], scan_out[9], scan_out[8]}));

 ess_partition u_partition_3 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12]}),
    .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12]}));

 ess_partition u_partition_4 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[19], scan_in[18], scan_in[17], scan_in[16]}),
    .scan_out({scan_out[19], scan_out[18], scan_out[17], scan_out[16]}));

 ess_partition u_partition_5 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[23], scan_in[22], scan_in[21], scan_in[20]}),
    .scan_out({scan_out[23], scan_out[22], scan_out[21], scan_out[20]}));

 ess_partition u_partition_6 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[27], scan_in[26], scan_in[25], scan_in[24]}),
    .scan_out({scan_out[27], scan_out[26], scan_out[25], scan_out[24]}));

 ess_partition u_partition_7 (.clk_core(clknet_core),
    .scan_en(shift),
    .test_mode(test_mode),
    .scan_in({scan_in[31], scan_in[30], scan_in[29], scan_in[28]}),
    .scan_out({scan_out[31], scan_out[30], scan_out[29], scan_out[28]}));

 // Chains of the top: 32 to 34 on clk_core, 35 on clk_fabric
 SDFHx1_ASAP7_75t_L \u_gearbox.word_q[0]$_DFF_P_  (.CLK(clknet_core),
    .QN(link_32_1),
    .D(zero),
    .SE(shift),
    .SI(scan_in[32]));
 SDFHx1_ASAP7_75t_L \u_gearbox.word_q[1]$_DFF_P_  (.CLK(clknet_core),
    .QN(link_32_2),
    .D(zero),
    .SE(shift),
    .SI(link_32_1));
 BUFx2_ASAP7_75t_L output32 (.A(link_32_2),
    .Y(scan_out[32]));
 SDFHx1_ASAP7_75t_L \u_collector.head_q[0]$_DFFE_PP_  (.CLK(clknet_core),
    .QN(link_33_1),
    .D(zero),
    .SE(shift),
    .SI(scan_in[33]));
 SDFHx1_ASAP7_75t_L \u_collector.head_q[1]$_DFFE_PP_  (.CLK(clknet_core),
    .QN(link_33_2),
    .D(zero),
    .SE(shift),
    .SI(link_33_1));
 SDFHx1_ASAP7_75t_L \u_collector.head_q[2]$_DFFE_PP_  (.CLK(clknet_core),
    .QN(link_33_3),
    .D(zero),
    .SE(shift),
    .SI(link_33_2));
 BUFx2_ASAP7_75t_L output33 (.A(link_33_3),
    .Y(scan_out[33]));
 SDFHx1_ASAP7_75t_L \u_dispatcher.hold_q$_DFF_P_  (.CLK(clknet_core),
    .QN(link_34_1),
    .D(zero),
    .SE(shift),
    .SI(scan_in[34]));
 BUFx2_ASAP7_75t_L output34 (.A(link_34_1),
    .Y(scan_out[34]));
 SDFHx1_ASAP7_75t_L \u_ahb_slave.ctrl_q[0]$_DFFE_PP_  (.CLK(clknet_fabric),
    .QN(link_35_1),
    .D(zero),
    .SE(shift),
    .SI(scan_in[35]));
 SDFHx1_ASAP7_75t_L \u_ahb_slave.ctrl_q[1]$_DFFE_PP_  (.CLK(clknet_fabric),
    .QN(link_35_2),
    .D(zero),
    .SE(shift),
    .SI(link_35_1));
 BUFx2_ASAP7_75t_L output35 (.A(link_35_2),
    .Y(scan_out[35]));
endmodule
