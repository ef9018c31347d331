// Core reset distribution down the spine. Every copy asserts at the first edge after the
// synchronizer does, and row r is released 2 + r cycles after it, so the rows' frames are
// offset by one cycle each. The top's own core units are released one cycle after row 3,
// together with row 3's partition port register, so nothing is dispatched to a partition
// still in reset.
module ess_spine_reset #(
  parameter int UNITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [3:0]       row_reset_n,
  output logic [UNITS-1:0] unit_reset
);

  // Head register beside the synchronizer
  logic head_n_q;

  always_ff @(posedge clk) begin
    head_n_q <= rst_n;
  end

  // Row chain
  logic [3:0] row_n_q;

  always_ff @(posedge clk) begin
    row_n_q[0] <= head_n_q & rst_n;
    row_n_q[1] <= row_n_q[0] & rst_n;
    row_n_q[2] <= row_n_q[1] & rst_n;
    row_n_q[3] <= row_n_q[2] & rst_n;
  end

  assign row_reset_n = row_n_q;

  // One copy per unit, active high
  logic [UNITS-1:0] unit_q;

  always_ff @(posedge clk) begin
    unit_q <= {UNITS{!(row_n_q[3] & rst_n)}};
  end

  assign unit_reset = unit_q;

endmodule
