// Two registers behind a clock buffer, named as the routed netlists name them
module tiny (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_buffered;
  wire first_qn;
  wire second_qn;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_L \first_q$_DFF_P_ (.CLK(clk_buffered), .D(din), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_L \second_q[0]$_DFF_P_ (.CLK(clk_buffered), .D(first_qn), .QN(second_qn));
  INVx1_ASAP7_75t_L out_inverter (.A(second_qn), .Y(dout));
endmodule
