// Netlist of the constructed level
module block (clk, din, scan_in, scan_en, dout, scan_out);
 input clk;
 input din;
 input scan_in;
 input scan_en;
 output dout;
 output scan_out;
 wire clknet_0;
 wire gclk;
 wire n_inv;
 wire q_a;
 wire spare_i0_tie0;
 wire spare_i1_tie0;
 ICGx1_ASAP7_75t_L u_root_gate (.CLK(clk), .ENA(din), .SE(scan_en), .GCLK(gclk));
 BUFx2_ASAP7_75t_L clkbuf_0 (.A(gclk), .Y(clknet_0));
 SDFHx1_ASAP7_75t_L \u_core.state_q[0]  (.CLK(clknet_0), .D(din), .SE(scan_en), .SI(scan_in), .QN(q_a));
 SDFHx1_ASAP7_75t_L \u_core.state_q[1]  (.CLK(clknet_0), .D(q_a), .SE(scan_en), .SI(q_a), .QN(scan_out));
 INVx1_ASAP7_75t_L u_inv (.A(q_a), .Y(n_inv));
 INVx1_ASAP7_75t_L spare_i0_00 (.A(spare_i0_tie0), .Y());
 NAND2x1_ASAP7_75t_L spare_i0_01 (.A(spare_i0_tie0), .B(spare_i0_tie0), .Y());
 SDFHx1_ASAP7_75t_L spare_i0_02 (.CLK(clknet_0), .D(spare_i0_tie0), .SE(spare_i0_tie0), .SI(spare_i0_tie0), .QN());
 TIELOx1_ASAP7_75t_L spare_i0_03 (.L(spare_i0_tie0));
 INVx1_ASAP7_75t_L spare_i1_00 (.A(spare_i1_tie0), .Y());
 NAND2x1_ASAP7_75t_L spare_i1_01 (.A(spare_i1_tie0), .B(spare_i1_tie0), .Y());
 SDFHx1_ASAP7_75t_L spare_i1_02 (.CLK(clknet_0), .D(spare_i1_tie0), .SE(spare_i1_tie0), .SI(spare_i1_tie0), .QN());
 TIELOx1_ASAP7_75t_L spare_i1_03 (.L(spare_i1_tie0));
 assign dout = n_inv;
endmodule
