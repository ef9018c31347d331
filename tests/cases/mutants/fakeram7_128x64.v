// Pins of the 128x64 SRAM macro, read as a black box
module fakeram7_128x64 (
  output [63:0] rd_out,
  input  [6:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule
