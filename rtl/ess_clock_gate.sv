// Integrated clock gate of the kit, enable latched while the clock is low
module ess_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx1_ASAP7_75t_L u_gate (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
