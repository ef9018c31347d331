// Ten cells, three of them SLVT (30%), with an SRAM and a tap that do not count
module vt_slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire [63:0] read_data;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u_and (.A(n5), .B(a), .Y(n6));
  OR2x2_ASAP7_75t_L u_or (.A(n6), .B(b), .Y(n7));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n7), .SE(1'b0), .SI(1'b0), .QN(y));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK());
  TIEHIx1_ASAP7_75t_L u_tie (.H());
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeram7_128x64 u_memory (.clk(clk), .ce_in(a), .we_in(b), .addr_in(7'd0), .wd_in(64'd0), .rd_out(read_data));
endmodule
