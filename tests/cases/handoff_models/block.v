module block (clk, din, rst_n, dout, dready);
  input clk;
  input din;
  input rst_n;
  output dout;
  output dready;
  wire d1;
  wire qn;
  BUFx2_ASAP7_75t_L u_in (.A(din), .Y(d1));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(d1), .QN(qn));
  INVx1_ASAP7_75t_L u_out (.A(qn), .Y(dout));
  AND2x2_ASAP7_75t_L u_gate (.A(rst_n), .B(qn), .Y(dready));
endmodule
